`timescale 1ns / 1ps

module gate_tb;

  `include "bsu_signals.svh"

`ifdef SLICE_ALONE
  // the slice's own six chains, every other input low
  localparam int CHAINS = 6;

  bsu_slice dut (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in[CHAINS-1:0]),
    .scan_out (scan_out[CHAINS-1:0])
  );
`else
  localparam int CHAINS = 56;

  bsu dut (.*);
`endif

  real period_ns = 1.25;
  string run = "scan";
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    reg_clk_en = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk)
    cycle++;

  initial begin
    void'($value$plusargs("run=%s", run));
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
    case (run)
      "scan": shift_chains();
      "idle": idle();
      default: $display("GATE FAIL: unknown run %s", run);
    endcase
    $finish;
  end

  // scan shift: a random stream into every chain, and its delay to scan_out gives the chain's length

  localparam int LONGEST = 2000;
  localparam int SHIFTS = LONGEST + 1000;
  bit [CHAINS-1:0] shifted_in [SHIFTS];
  bit [CHAINS-1:0] shifted_out [SHIFTS];

  task automatic shift_chains();
    int unsigned state;
    int length;
    bit match;
    test_mode = 1'b1;
    scan_en = 1'b1;
    state = 32'h1234_5678;
    for (int t = 0; t < SHIFTS; t++) begin
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        shifted_in[t][c] = state[31];
      end
      scan_in[CHAINS-1:0] = shifted_in[t];
      @(posedge core_clk);
      #(period_ns / 4.0);
      shifted_out[t] = scan_out[CHAINS-1:0];
    end

    // a chain of L inverting flops shows the bit shifted in L - 1 edges earlier, inverted L times
    for (int c = 0; c < CHAINS; c++) begin
      length = 0;
      for (int delay = 0; delay < LONGEST && length == 0; delay++) begin
        match = 1;
        for (int t = delay; t < SHIFTS && match; t++)
          match = shifted_out[t][c] == (shifted_in[t - delay][c] ^ delay[0] ^ 1'b1);
        if (match)
          length = delay + 1;
      end
      if (length > 0)
        $display("chain %0d length %0d", c, length);
      else
        $display("chain %0d broken: no shifted pattern within %0d flops", c, LONGEST);
    end
    $display("GATE DONE scan, %0d shifts", SHIFTS);
  endtask

  // idle: out of reset with the slices cleared, clocks running and no request

  task automatic idle();
    string dump;
    int settle;
    int cycles;
    longint start;
    settle = 64;
    cycles = 400;
    void'($value$plusargs("settle=%d", settle));
    void'($value$plusargs("cycles=%d", cycles));
    repeat (12) @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    fork
      wait (link_up == '1);
      begin
        repeat (2000) @(posedge core_clk);
        $display("GATE FAIL: the links did not come up after reset");
        $finish;
      end
    join_any
    disable fork;
    $display("links up at cycle %0d", cycle);
    repeat (settle) @(posedge core_clk);

    start = cycle;
    if ($value$plusargs("dump=%s", dump)) begin
      $dumpfile(dump);
      $dumpvars(0, gate_tb.dut);
    end
    repeat (cycles) begin
      @(negedge core_clk);
      if (rsp_valid != '0 || req_credit != '0 || link_up != '1) begin
        $display("GATE FAIL: port activity at cycle %0d of the idle window", cycle);
        $finish;
      end
    end
    $display("idle window: cycles %0d to %0d", start, cycle);
    $display("GATE DONE idle");
  endtask

  // the register clock enable toggles on the falling edge, high in every other cycle
  always @(negedge core_clk)
    reg_clk_en <= ~reg_clk_en;

endmodule
