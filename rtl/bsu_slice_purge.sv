module bsu_slice_purge (
  input  logic       clk,
  input  logic       rst,
  input  logic       purge_start,
  input  logic [7:0] purge_ports,
  input  logic       drained,
  input  logic       output_marked,
  output logic       mark,
  output logic       scan_busy,
  output logic       busy,

  // one pass at a time, so that no pass needs the bypass
  output logic       has_pass,
  output logic [7:0] pass_index,
  output logic [6:0] pass_entry,
  output logic       pass_first,
  input  logic       issue,

  // result in S2
  input  logic       result,
  input  logic       queue_valid,
  input  logic       removed,
  input  logic [6:0] entry,
  input  logic [6:0] next,
  input  logic       is_tail,
  input  logic       carry,
  output logic       paying,

  output logic [7:0] ports,
  output logic [6:0] prev,
  output logic       prev_none
);

  logic       draining_q;
  logic       scan_busy_next;
  logic       draining_next;
  logic       running_q;
  logic       in_flight_q;
  logic       restart_q;
  logic [7:0] word_q;
  logic [6:0] cur_q;
  logic       first_q;
  logic       word_done;
  logic       restart;
  logic       finish;

  assign has_pass = running_q & !in_flight_q;
  assign pass_index = word_q;
  assign pass_entry = cur_q;
  assign pass_first = first_q;

  // a new start during a scan scans every word again when this one ends
  assign word_done = result & (!queue_valid | is_tail);
  assign restart = restart_q | (purge_start & running_q);
  assign finish = word_done & (word_q == 8'd255) & !restart;

  // after the scan, the responses and wakeups that the slice holds must leave before the ports come up,
  // because the top drops those of a port only while its link is down
  assign mark = finish;

  always_comb begin
    scan_busy_next = scan_busy;
    draining_next = draining_q & output_marked;
    if (finish) begin
      scan_busy_next = 1'b0;
      draining_next = 1'b1;
    end
    if (purge_start) begin
      scan_busy_next = 1'b1;
      draining_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      scan_busy <= 1'b0;
      draining_q <= 1'b0;
      running_q <= 1'b0;
      in_flight_q <= 1'b0;
      restart_q <= 1'b0;
      ports <= 8'd0;
      paying <= 1'b0;
    end else begin
      busy <= scan_busy_next | draining_next;
      scan_busy <= scan_busy_next;
      draining_q <= draining_next;
      if (finish) begin
        running_q <= 1'b0;
        ports <= 8'd0;
      end
      if (purge_start)
        ports <= ports | purge_ports;
      if (scan_busy & !running_q & drained)
        running_q <= 1'b1;
      if (issue)
        in_flight_q <= 1'b1;
      else if (result)
        in_flight_q <= 1'b0;
      if (word_done)
        restart_q <= 1'b0;
      else if (purge_start & running_q)
        restart_q <= 1'b1;
      if (result)
        paying <= carry & !word_done;
    end
  end

  // scan position
  always_ff @(posedge clk) begin
    if (scan_busy & !running_q) begin
      word_q <= 8'd0;
      first_q <= 1'b1;
      prev_none <= 1'b1;
    end else if (word_done) begin
      word_q <= restart ? 8'd0 : word_q + 8'd1;
      first_q <= 1'b1;
      prev_none <= 1'b1;
    end else if (result) begin
      cur_q <= next;
      first_q <= 1'b0;
      if (!removed) begin
        prev <= entry;
        prev_none <= 1'b0;
      end
    end
  end

endmodule
