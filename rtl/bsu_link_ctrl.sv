module bsu_link_ctrl (
  input  logic       core_clk,
  input  logic       core_rst,
  input  logic       mbist_mode,
  input  logic       mbist_ran,

  // slices
  input  logic [7:0] slice_cleared,
  input  logic [7:0] slice_purge_busy,
  output logic       purge_start,
  output logic [7:0] purge_ports,

  // ports
  input  logic [7:0] peer_up,
  output logic [7:0] link_up,
  output logic [7:0] link_up_next,
  output logic [7:0] link_now,
  output logic [7:0] link_state,

  // status
  output logic       core_ready,
  output logic       mbist_locked
);

  typedef enum logic [1:0] {
    PURGE_IDLE,
    PURGE_START,
    PURGE_SETTLE,
    PURGE_WAIT
  } purge_state_t;

  logic [1:0]   settled;
  logic         lock_q;
  logic [7:0]   fell;
  logic [7:0]   pending;
  logic         open;
  purge_state_t purge_state;
  logic [1:0]   purge_delay;

  // link state as sampled at each edge
  assign link_now = link_up & peer_up;
  assign fell = link_state & ~link_now;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      link_state <= 8'd0;
    end else begin
      link_state <= link_now;
    end
  end

  // cleared is ignored in the first two cycles after reset, because a one-cycle reset reaches the
  // slices' flags through the reset pipeline and their own reset register, so they fall only in
  // the third cycle and are still high from the previous clear before that
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      settled <= 2'b00;
      core_ready <= 1'b0;
    end else begin
      settled <= {settled[0], 1'b1};
      core_ready <= settled[1] & (slice_cleared == 8'hff);
    end
  end

  // ports stay closed from the start of a run, or from a core reset with mbist_mode high, until a core
  // reset ends with mbist_mode low. ran counts as soon as it rises, so no link opens between the start
  // and the lock.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lock_q <= mbist_mode;
    end else begin
      lock_q <= lock_q | mbist_ran;
    end
  end

  assign mbist_locked = lock_q | mbist_ran;
  assign open = core_ready & ~mbist_mode & ~mbist_locked;

  // credits and responses leave only in cycles in which link_up is high
  assign link_up_next = core_rst ? 8'd0 : ({8{open}} & ~fell & ~pending & ~purge_ports);

  always_ff @(posedge core_clk) begin
    link_up <= link_up_next;
  end

  // purge of ports whose link fell
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pending <= 8'd0;
    end else if (purge_state == PURGE_IDLE) begin
      pending <= fell;
    end else begin
      pending <= pending | fell;
    end
  end

  // purge_start reaches the slices a cycle after the last request of a fallen port
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      purge_ports <= 8'd0;
      purge_state <= PURGE_IDLE;
      purge_start <= 1'b0;
      purge_delay <= 2'd0;
    end else begin
      purge_start <= 1'b0;
      case (purge_state)
        PURGE_IDLE: begin
          if (pending != 8'd0) begin
            purge_ports <= pending;
            purge_state <= PURGE_START;
          end
        end
        PURGE_START: begin
          purge_start <= 1'b1;
          purge_delay <= 2'd3;
          purge_state <= PURGE_SETTLE;
        end
        PURGE_SETTLE: begin
          // purge_busy is trusted only once it has had time to rise
          purge_delay <= purge_delay - 2'd1;
          if (purge_delay == 2'd1) begin
            purge_state <= PURGE_WAIT;
          end
        end
        default: begin
          if (slice_purge_busy == 8'd0) begin
            purge_ports <= 8'd0;
            purge_state <= PURGE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
