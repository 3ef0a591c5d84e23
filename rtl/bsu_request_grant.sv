// A slice's req_ready leaves the hardened slice late in the cycle, so it joins the request arbitration
// only here, at its end: each slice's arbitration and combining are worked out for every head that names
// the slice, whether or not the slice is ready, and the slice's ready then lets the outcome through. The
// outcome is the same as that of arbitration among ready slices alone, since a slice that is not ready takes
// no head and its arbiter keeps its priority. The ready then passes an AND-OR of eight terms here, and not
// the whole arbitration.
module bsu_request_grant (
  input  logic [7:0]      slice_ready,
  // heads that each slice would take, by slice and then port
  input  logic [7:0][7:0] taken_if_ready,
  // each slice has a winner if it is ready
  input  logic [7:0]      winner_if_ready,
  // each port's head leaves in this cycle
  output logic [7:0]      head_taken,
  // each slice takes a request in this cycle
  output logic [7:0]      slice_go
);

  for (genvar p = 0; p < 8; p++) begin : g_port
    logic [7:0] by_slice;

    for (genvar s = 0; s < 8; s++) begin : g_slice
      assign by_slice[s] = taken_if_ready[s][p];
    end

    assign head_taken[p] = (by_slice & slice_ready) != 8'd0;
  end

  assign slice_go = winner_if_ready & slice_ready;

endmodule
