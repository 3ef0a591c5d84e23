module bsu_return_xbar (
  input  logic              core_clk,
  input  logic              core_rst,

  // slice response pins
  input  logic [7:0]        slice_valid,
  input  logic [7:0][7:0]   slice_ports,
  input  logic [7:0][2:0]   slice_code,
  input  logic [7:0][15:0]  slice_data,
  input  logic [7:0][39:0]  slice_engine,
  input  logic [7:0][63:0]  slice_tag,
  output logic [7:0][7:0]   slice_accept,

  // ports
  input  logic [7:0]        link_state,
  input  logic [7:0]        credit_ready,
  output logic [7:0]        credit_taken,
  output logic [7:0]        port_valid,
  output logic [7:0][2:0]   port_code,
  output logic [7:0][4:0]   port_engine,
  output logic [7:0][7:0]   port_tag,
  output logic [7:0][15:0]  port_data
);

  logic [7:0][7:0]        offer;
  logic [7:0][7:0]        request;
  logic [7:0][7:0]        grant;
  logic [7:0][7:0][2:0]   code_masked;
  logic [7:0][7:0][4:0]   engine_masked;
  logic [7:0][7:0][7:0]   tag_masked;
  logic [7:0][7:0][15:0]  data_masked;
  logic [7:0][2:0]        code;
  logic [7:0][4:0]        engine;
  logic [7:0][7:0]        tag;
  logic [7:0][15:0]       data;

  for (genvar p = 0; p < 8; p++) begin : g_port
    // slices holding a response for this port
    for (genvar s = 0; s < 8; s++) begin : g_slice
      assign offer[p][s] = slice_valid[s] & slice_ports[s][p];
    end

    assign request[p] = offer[p] & {8{credit_ready[p]}};

    bsu_arbiter u_arbiter (
      .core_clk(core_clk),
      .core_rst(core_rst),
      .request (request[p]),
      .grant   (grant[p])
    );

    assign credit_taken[p] = grant[p] != 8'd0;

    // a port whose link is down takes every response and drops it, so no slice waits on it
    for (genvar s = 0; s < 8; s++) begin : g_accept
      assign slice_accept[s][p] = link_state[p] ? grant[p][s] : offer[p][s];
    end

    // fields of the granted slice
    for (genvar s = 0; s < 8; s++) begin : g_field
      assign code_masked[p][s] = slice_code[s] & {3{grant[p][s]}};
      assign engine_masked[p][s] = slice_engine[s][5*p +: 5] & {5{grant[p][s]}};
      assign tag_masked[p][s] = slice_tag[s][8*p +: 8] & {8{grant[p][s]}};
      assign data_masked[p][s] = slice_data[s] & {16{grant[p][s]}};
    end

    assign code[p] = code_masked[p][0] | code_masked[p][1] | code_masked[p][2] | code_masked[p][3] | code_masked[p][4] | code_masked[p][5] | code_masked[p][6] | code_masked[p][7];
    assign engine[p] = engine_masked[p][0] | engine_masked[p][1] | engine_masked[p][2] | engine_masked[p][3] | engine_masked[p][4] | engine_masked[p][5] | engine_masked[p][6] | engine_masked[p][7];
    assign tag[p] = tag_masked[p][0] | tag_masked[p][1] | tag_masked[p][2] | tag_masked[p][3] | tag_masked[p][4] | tag_masked[p][5] | tag_masked[p][6] | tag_masked[p][7];
    assign data[p] = data_masked[p][0] | data_masked[p][1] | data_masked[p][2] | data_masked[p][3] | data_masked[p][4] | data_masked[p][5] | data_masked[p][6] | data_masked[p][7];

    // return crossbar register
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        port_valid[p] <= 1'b0;
      end else begin
        port_valid[p] <= credit_taken[p];
      end
    end

    always_ff @(posedge core_clk) begin
      if (credit_taken[p]) begin
        port_code[p] <= code[p];
        port_engine[p] <= engine[p];
        port_tag[p] <= tag[p];
        port_data[p] <= data[p];
      end
    end
  end

endmodule
