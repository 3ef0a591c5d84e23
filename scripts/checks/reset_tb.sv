`timescale 1ns / 1ps

module reset_tb;

  `include "bsu_signals.svh"

  localparam real PERIOD_NS = 1.25;
  localparam int RESET_CYCLES = 16;

  bsu dut (.*);

  localparam int OUTPUTS = 31;

  // control outputs, with their names in the same order
  wire [OUTPUTS-1:0] controls = {req_credit, rsp_valid, link_up, axi_awready, axi_wready, axi_arready,
                                 axi_bvalid, axi_rvalid, mbist_done, mbist_pass};
  string names [OUTPUTS];
  int unknown_cycles [OUTPUTS];
  int first_unknown [OUTPUTS];
  int cycles = 400;
  int unknown = 0;
  longint cycle = 0;

  initial begin
    core_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  end

  // every other core_clk cycle, as the chip's clock controller drives it
  initial begin
    reg_clk_en = 1'b0;
    forever begin
      @(negedge core_clk);
      reg_clk_en = ~reg_clk_en;
    end
  end

  initial begin
    for (int p = 0; p < 8; p++) begin
      names[23 + p] = $sformatf("req_credit[%0d]", p);
      names[15 + p] = $sformatf("rsp_valid[%0d]", p);
      names[7 + p] = $sformatf("link_up[%0d]", p);
    end
    names[6] = "axi_awready";
    names[5] = "axi_wready";
    names[4] = "axi_arready";
    names[3] = "axi_bvalid";
    names[2] = "axi_rvalid";
    names[1] = "mbist_done";
    names[0] = "mbist_pass";
    for (int i = 0; i < OUTPUTS; i++)
      unknown_cycles[i] = 0;
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    req_valid = '0;
    rsp_credit = '0;
    peer_up = '1;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_awprot = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_arprot = '0;
    axi_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    mbist_mode = 1'b0;
    mbist_start = 1'b0;

    // both resets from the first edge, released away from an edge
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(PERIOD_NS / 4.0);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // outputs are judged from the first falling edge after the release
    repeat (cycles) begin
      @(negedge core_clk);
      cycle++;
      for (int i = 0; i < OUTPUTS; i++)
        if ($isunknown(controls[i])) begin
          if (unknown_cycles[i] == 0)
            first_unknown[i] = cycle;
          unknown_cycles[i]++;
        end
    end

    for (int i = OUTPUTS - 1; i >= 0; i--)
      if (unknown_cycles[i] > 0) begin
        $display("%-16s unknown in %0d cycles, first in cycle %0d after reset", names[i], unknown_cycles[i], first_unknown[i]);
        unknown++;
      end
    // the slices must also have cleared their memories within the window, or it ended too early
    $display("%s reset: %0d of %0d control outputs unknown in the %0d cycles after reset, links %b",
             unknown == 0 && link_up === '1 ? "PASS" : "FAIL", unknown, OUTPUTS, cycles, link_up);
    $finish;
  end

endmodule
