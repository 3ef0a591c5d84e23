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
  input  logic [7:0]        credit_ready_next,
  output logic [7:0]        credit_taken,
  output logic [7:0]        port_valid,
  output logic [7:0][2:0]   port_code,
  output logic [7:0][4:0]   port_engine,
  output logic [7:0][7:0]   port_tag,
  output logic [7:0][15:0]  port_data
);

  // One return buffer entry per slice. A slice's response moves into its entry in the cycle that the
  // entry's registered accept is high, and the ports are granted from the entries by a grant that was
  // worked out in the cycle before and registered. So rsp_accept leaves a register of the top (gated only
  // by the slice's own rsp_ports, beside its pins), the data selection works from a registered grant,
  // and no path runs from one slice through the arbitration into another in one cycle.
  logic [7:0][7:0]        held_ports;
  logic [7:0][2:0]        held_code;
  logic [7:0][15:0]       held_data;
  logic [7:0][39:0]       held_engine;
  logic [7:0][63:0]       held_tag;
  logic [7:0]             accept_q;
  logic [7:0][7:0]        grant_q;

  logic [7:0]             load;
  logic [7:0][7:0]        granted;
  logic [7:0][7:0]        held_ports_next;
  logic [7:0][7:0]        request_next;
  logic [7:0][7:0]        grant_next;
  logic [7:0][7:0]        granted_next;
  logic [7:0]             accept_next;

  logic [7:0][7:0][2:0]   code_masked;
  logic [7:0][7:0][4:0]   engine_masked;
  logic [7:0][7:0][7:0]   tag_masked;
  logic [7:0][7:0][15:0]  data_masked;
  logic [7:0][2:0]        code;
  logic [7:0][4:0]        engine;
  logic [7:0][7:0]        tag;
  logic [7:0][15:0]       data;

  // grants by slice, for this cycle and the next
  for (genvar s = 0; s < 8; s++) begin : g_by_slice
    for (genvar p = 0; p < 8; p++) begin : g_by_port
      assign granted[s][p] = grant_q[p][s];
      assign granted_next[s][p] = grant_next[p][s];
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_entry
    // the accept covers every port that the slice's response waits for; a slice offers none while idle
    assign slice_accept[s] = slice_ports[s] & {8{slice_valid[s] & accept_q[s]}};
    assign load[s] = slice_valid[s] & accept_q[s];

    // a port whose link is down in this cycle takes every response and drops it, so no slice waits on it
    assign held_ports_next[s] = (load[s] ? slice_ports[s] : (held_ports[s] & ~granted[s])) & link_state;

    // the entry takes the next response only if the grant for the next cycle empties it
    assign accept_next[s] = (held_ports_next[s] & ~granted_next[s]) == 8'd0;

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        held_ports[s] <= 8'd0;
        accept_q[s] <= 1'b1;
      end else begin
        held_ports[s] <= held_ports_next[s];
        accept_q[s] <= accept_next[s];
      end
    end

    // an accepted response always finds its entry empty or emptied in the same cycle
    accept_finds_room: assert property (@(posedge core_clk) disable iff (core_rst)
      !load[s] | ((held_ports[s] & ~granted[s]) == 8'd0));

    always_ff @(posedge core_clk) begin
      if (load[s]) begin
        held_code[s] <= slice_code[s];
        held_data[s] <= slice_data[s];
        held_engine[s] <= slice_engine[s];
        held_tag[s] <= slice_tag[s];
      end
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_port
    // entries waiting for this port in the next cycle, while the port will hold a response credit
    for (genvar s = 0; s < 8; s++) begin : g_slice
      assign request_next[p][s] = held_ports_next[s][p] & credit_ready_next[p];
    end

    bsu_arbiter u_arbiter (
      .core_clk(core_clk),
      .core_rst(core_rst),
      .request (request_next[p]),
      .advance (1'b1),
      .grant   (grant_next[p])
    );

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        grant_q[p] <= 8'd0;
      end else begin
        grant_q[p] <= grant_next[p];
      end
    end

    assign credit_taken[p] = grant_q[p] != 8'd0;

    // fields of the granted entry
    for (genvar s = 0; s < 8; s++) begin : g_field
      assign code_masked[p][s] = held_code[s] & {3{grant_q[p][s]}};
      assign engine_masked[p][s] = held_engine[s][5*p +: 5] & {5{grant_q[p][s]}};
      assign tag_masked[p][s] = held_tag[s][8*p +: 8] & {8{grant_q[p][s]}};
      assign data_masked[p][s] = held_data[s] & {16{grant_q[p][s]}};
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

  // a grant goes only to an entry that holds a response for the port
  grant_only_held: assert property (@(posedge core_clk) disable iff (core_rst)
    (granted & ~held_ports) == 64'd0);

endmodule
