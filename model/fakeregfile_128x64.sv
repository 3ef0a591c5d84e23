module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];
  int index = -1;

  // macro number 3s+m from the instance path: m is 0 and 1 for the banks, 2 for the waiter memory
  initial begin
    string path;
    string digit;
    int slice;
    int kind;
    path = $sformatf("%m");
    slice = -1;
    kind = -1;
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (path.substr(i, i + 7) == "u_slice_") begin
        digit = path.substr(i + 8, i + 8);
        slice = digit.atoi();
      end
    end
    for (int i = 0; i + 10 < path.len(); i++) begin
      if (path.substr(i, i + 10) == "u_sem_bank_") begin
        digit = path.substr(i + 11, i + 11);
        kind = digit.atoi();
      end
    end
    for (int i = 0; i + 11 < path.len(); i++) begin
      if (path.substr(i, i + 11) == "u_waiter_mem")
        kind = 2;
    end
    if (slice >= 0 && kind >= 0)
      index = 3 * slice + kind;
  end

  // stuck bit planted by the testbench
  function automatic logic [63:0] stored(input logic [63:0] word);
    logic [63:0] result;
    result = word;
    if (index >= 0 && index == bsu_fault_pkg::stuck_macro)
      result[bsu_fault_pkg::stuck_bit] = bsu_fault_pkg::stuck_value;
    return result;
  endfunction

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= stored((mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in));
  end

  // a read of the row written on the same edge is undefined in the macro
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= 'x;
      else
        rdata_out <= stored(mem[raddr_in]);
    end
  end

endmodule
