module bsu_event_log (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic [7:0]   accepted,
  input  logic [7:0]   sent,
  input  logic [23:0]  sent_code,
  input  logic [127:0] sent_data,
  input  logic         clear,
  output logic [255:0] ops_count,
  output logic [31:0]  wake_count,
  output logic [31:0]  err_info,
  output logic [31:0]  err_count
);

  logic [7:0]  wake;
  logic [7:0]  error;
  logic [7:0]  first_error;
  logic [3:0]  wake_total;
  logic [3:0]  error_total;
  logic [2:0]  error_port;
  logic [14:0] error_data;

  logic [7:0]  accepted_q;
  logic [3:0]  wake_total_q;
  logic [3:0]  error_total_q;
  logic        error_any_q;
  logic [2:0]  error_port_q;
  logic [14:0] error_data_q;
  logic        clear_q;

  logic [32:0] error_sum;
  logic [31:0] error_next;
  logic [31:0] error_first;

  // response decode
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      wake[p] = sent[p] & (sent_code[3*p +: 3] == bsu_pkg::RSP_WAKE);
      error[p] = sent[p] & (sent_code[3*p +: 3] == bsu_pkg::RSP_ERROR);
    end
  end

  always_comb begin
    wake_total = '0;
    error_total = '0;
    for (int p = 0; p < 8; p++) begin
      wake_total = wake_total + 4'(wake[p]);
      error_total = error_total + 4'(error[p]);
    end
  end

  // lowest erroring port, one-hot, then its port number, cause and semaphore
  assign first_error = error & ~(error - 8'd1);

  always_comb begin
    error_port = '0;
    error_data = '0;
    for (int p = 0; p < 8; p++) begin
      error_port = error_port | ({3{first_error[p]}} & 3'(p));
      error_data = error_data | ({15{first_error[p]}} & {sent_data[16*p+12 +: 4], sent_data[16*p +: 11]});
    end
  end

  // input stage
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      accepted_q <= '0;
      wake_total_q <= '0;
      error_total_q <= '0;
      error_any_q <= 1'b0;
      clear_q <= 1'b0;
    end
    else begin
      accepted_q <= accepted;
      wake_total_q <= wake_total;
      error_total_q <= error_total;
      error_any_q <= |error;
      clear_q <= clear;
    end
  end

  always_ff @(posedge core_clk) begin
    error_port_q <= error_port;
    error_data_q <= error_data;
  end

  // counters
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (core_rst) begin
        ops_count[32*p +: 32] <= '0;
      end
      else begin
        ops_count[32*p +: 32] <= ops_count[32*p +: 32] + 32'(accepted_q[p]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      wake_count <= '0;
    end
    else begin
      wake_count <= wake_count + 32'(wake_total_q);
    end
  end

  // error log
  // a clear takes effect before the errors sent in its own cycle, so those are logged
  assign error_sum = {1'b0, clear_q ? 32'd0 : err_count} + 33'(error_total_q);
  assign error_next = error_sum[32] ? '1 : error_sum[31:0];
  assign error_first = {1'b1, 11'd0, error_data_q[14:11], 1'b0, error_port_q, 1'b0, error_data_q[10:0]};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      err_count <= '0;
      err_info <= '0;
    end
    else begin
      err_count <= error_next;
      if (error_any_q && (clear_q || !err_info[31])) begin
        err_info <= error_first;
      end
      else if (clear_q) begin
        err_info <= '0;
      end
    end
  end

endmodule
