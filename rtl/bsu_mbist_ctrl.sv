module bsu_mbist_ctrl (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        mbist_mode,
  input  logic        mbist_start,
  input  logic        start_request,
  input  logic [23:0] bist_fail,
  output logic        bist_we,
  output logic [6:0]  bist_waddr,
  output logic        bist_wdata_invert,
  output logic        bist_re,
  output logic [6:0]  bist_raddr,
  output logic        bist_expect_invert,
  output logic [2:0]  bist_background,
  output logic        bist_clear,
  output logic        running,
  output logic        done,
  output logic        pass,
  output logic [23:0] fail_vector,
  output logic [31:0] cycles,
  output logic        ran
);

  // march elements, run in this order for every background
  localparam logic [2:0] WRITE_ZERO = 3'd0;
  localparam logic [2:0] UP_READ_ZERO = 3'd1;
  localparam logic [2:0] UP_READ_ONE = 3'd2;
  localparam logic [2:0] DOWN_READ_ZERO = 3'd3;
  localparam logic [2:0] DOWN_READ_ONE = 3'd4;
  localparam logic [2:0] READ_ZERO = 3'd5;
  localparam logic [2:0] SETTLE = 3'd6;

  localparam logic [2:0] LAST_BACKGROUND = 3'(bsu_pkg::BACKGROUNDS - 1);

  // a slice's fail flags take in a read four cycles after its command leaves this block
  localparam logic [6:0] CAPTURE_STEP = 7'd4;
  localparam logic [6:0] FINISH_STEP = 7'd5;

  logic        start_sync;
  logic        start_previous;
  logic        start;

  logic [2:0]  element;
  logic [6:0]  address;
  logic        drain;
  logic [2:0]  background;
  logic        last_address;
  logic        read_write;
  logic        read_step;
  logic        write_step;
  logic        descending;
  logic        capture;
  logic        finish;
  logic        write_follows;
  logic        follow_invert;
  logic [15:0] cycle_count;

  // start pin
  bsu_sync #(
    .STAGES(2)
  ) u_start_sync (
    .clk(core_clk),
    .d  (mbist_start),
    .q  (start_sync)
  );

  always_ff @(posedge core_clk) begin
    start_previous <= start_sync;
  end

  assign start = mbist_mode & ~running & (start_request | (start_sync & ~start_previous));

  // step decode
  assign last_address = &address;
  assign read_write = (element == UP_READ_ZERO) | (element == UP_READ_ONE) | (element == DOWN_READ_ZERO) | (element == DOWN_READ_ONE);
  assign read_step = running & ~drain & (read_write | (element == READ_ZERO));
  assign write_step = running & (element == WRITE_ZERO);
  assign descending = (element == DOWN_READ_ZERO) | (element == DOWN_READ_ONE);
  assign capture = running & (element == SETTLE) & (address == CAPTURE_STEP);
  assign finish = running & (element == SETTLE) & (address == FINISH_STEP);

  // sequencer
  // a read-write element reads row a and writes it one cycle later, so it ends with one drain
  // cycle that carries only the last write, and no row is read and written on the same edge
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      running <= 1'b0;
      element <= WRITE_ZERO;
      address <= '0;
      drain <= 1'b0;
      background <= '0;
    end
    else if (start) begin
      running <= 1'b1;
      element <= WRITE_ZERO;
      address <= '0;
      drain <= 1'b0;
      background <= '0;
    end
    else if (running) begin
      if (!mbist_mode || finish) begin
        running <= 1'b0;
      end

      if (!drain) begin
        address <= address + 7'd1;
      end

      if (drain) begin
        drain <= 1'b0;
        element <= element + 3'd1;
      end
      else if (last_address && read_write) begin
        drain <= 1'b1;
      end
      else if (last_address && element == WRITE_ZERO) begin
        element <= UP_READ_ZERO;
      end
      else if (last_address && element == READ_ZERO && background == LAST_BACKGROUND) begin
        element <= SETTLE;
      end
      else if (last_address && element == READ_ZERO) begin
        element <= WRITE_ZERO;
        background <= background + 3'd1;
      end
    end
  end

  // command bus
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      bist_we <= 1'b0;
      bist_re <= 1'b0;
      bist_clear <= 1'b0;
      write_follows <= 1'b0;
    end
    else begin
      bist_we <= write_step | write_follows;
      bist_re <= read_step;
      bist_clear <= start;
      write_follows <= read_step & read_write;
    end
  end

  always_ff @(posedge core_clk) begin
    bist_raddr <= descending ? ~address : address;
    bist_expect_invert <= (element == UP_READ_ONE) | (element == DOWN_READ_ONE);
    follow_invert <= (element == UP_READ_ZERO) | (element == DOWN_READ_ZERO);
    bist_waddr <= write_follows ? bist_raddr : address;
    bist_wdata_invert <= write_follows & follow_invert;
    bist_background <= background;
  end

  // results
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      done <= 1'b0;
      pass <= 1'b0;
      fail_vector <= '0;
      cycle_count <= '0;
      ran <= 1'b0;
    end
    else if (start) begin
      done <= 1'b0;
      pass <= 1'b0;
      fail_vector <= '0;
      cycle_count <= 16'd1;
      ran <= 1'b1;
    end
    else if (running) begin
      cycle_count <= cycle_count + 16'd1;
      if (capture) begin
        fail_vector <= bist_fail;
      end
      if (finish) begin
        done <= 1'b1;
        pass <= ~|fail_vector;
      end
    end
  end

  assign cycles = {16'd0, cycle_count};

endmodule
