module bsu_clock_reset (
  input  logic       core_clk,
  input  logic       reg_clk_en,
  input  logic       core_rst_n,
  input  logic       reg_rst_n,
  input  logic       test_mode,
  output logic       reg_clk,
  output logic       core_rst,
  output logic       reg_rst,
  output logic [7:0] slice_rst
);

  logic core_rst_n_sync;
  logic reg_rst_n_sync;

  // register clock
  bsu_clock_gate u_reg_clk_gate (
    .clk        (core_clk),
    .enable     (reg_clk_en),
    .test_enable(test_mode),
    .gated_clk  (reg_clk)
  );

  // reset synchronisers
  bsu_sync #(
    .STAGES(2)
  ) u_core_rst_sync (
    .clk(core_clk),
    .d  (core_rst_n),
    .q  (core_rst_n_sync)
  );

  bsu_sync #(
    .STAGES(2)
  ) u_reg_rst_sync (
    .clk(reg_clk),
    .d  (reg_rst_n),
    .q  (reg_rst_n_sync)
  );

  assign core_rst = ~core_rst_n_sync;
  assign reg_rst = ~reg_rst_n_sync;

  // slice reset pipeline
  // keep stops synthesis from merging the eight registers, since each is placed next to its own slice
  for (genvar s = 0; s < 8; s++) begin : g_slice_rst
    (* keep *)
    always_ff @(posedge core_clk) begin
      slice_rst[s] <= core_rst;
    end
  end

endmodule
