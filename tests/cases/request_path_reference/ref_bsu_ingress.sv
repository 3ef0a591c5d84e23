// Release 1.3's form of rtl/bsu_ingress.sv (commit 19058d5), with its modules renamed ref_*, the
// reference of scripts/checks/request_path_equiv.sh
module ref_bsu_ingress (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        link_now,
  input  logic        link_up_next,

  // request channel
  input  logic        req_valid,
  input  logic [63:0] req_data,
  output logic        req_credit,
  output logic        accepted,

  // oldest buffered request
  output logic        head_valid,
  output logic [2:0]  head_op,
  output logic        head_ack,
  output logic [10:0] head_sem,
  output logic [4:0]  head_engine,
  output logic [7:0]  head_tag,
  output logic [15:0] head_amount,
  output logic [7:0]  head_target,
  input  logic        head_taken
);

  localparam int DEPTH = bsu_pkg::REQ_CREDITS;
  localparam int RING = DEPTH - 1;

  // op and ack, then sem to target, as they lie in the request word
  localparam int ENTRY_BITS = 52;

  logic                            in_valid;
  logic [ENTRY_BITS-1:0]           in_entry;
  logic [ENTRY_BITS-1:0]           head_entry;
  logic                            head_free;
  logic                            from_ring;
  logic                            from_input;
  logic                            to_ring;
  logic [2:0]                      ring_count;
  logic [RING-1:0]                 ring_write;
  logic [RING-1:0]                 ring_read;
  logic [RING-1:0][ENTRY_BITS-1:0] ring;
  logic [RING-1:0][ENTRY_BITS-1:0] ring_masked;
  logic [ENTRY_BITS-1:0]           ring_oldest;
  logic [3:0]                      owed;

  // input register
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= req_valid & link_now;
    end
  end

  always_ff @(posedge core_clk) begin
    if (req_valid) begin
      in_entry <= {req_data[bsu_pkg::REQ_OP_HI:bsu_pkg::REQ_ACK], req_data[bsu_pkg::REQ_SEM_HI:bsu_pkg::REQ_TARGET_LO]};
    end
  end

  assign accepted = in_valid;

  // request buffer, a head register in front of a ring of seven
  assign head_free = ~head_valid | head_taken;
  assign from_ring = head_free & (ring_count != 3'd0);
  assign from_input = head_free & (ring_count == 3'd0) & in_valid;
  assign to_ring = in_valid & ~from_input;

  always_ff @(posedge core_clk) begin
    if (core_rst || !link_now) begin
      head_valid <= 1'b0;
      ring_count <= 3'd0;
      ring_write <= RING'(1);
      ring_read <= RING'(1);
    end else begin
      head_valid <= (head_valid & ~head_taken) | from_ring | from_input;
      ring_count <= ring_count + 3'(to_ring) - 3'(from_ring);
      if (to_ring) begin
        ring_write <= {ring_write[RING-2:0], ring_write[RING-1]};
      end
      if (from_ring) begin
        ring_read <= {ring_read[RING-2:0], ring_read[RING-1]};
      end
    end
  end

  // A request is written into the slot under the write pointer whenever one arrives, even when it goes
  // straight to the head: the ring is then empty, the slot free, and the pointer stays. So the slots'
  // write enables do not wait for head_taken, which comes late from the slices' req_ready through the
  // request crossbar and missed the slots' clock-gate enables by 180 ps at SS.
  for (genvar i = 0; i < RING; i++) begin : g_ring
    always_ff @(posedge core_clk) begin
      if (in_valid && ring_write[i]) begin
        ring[i] <= in_entry;
      end
    end

    assign ring_masked[i] = ring[i] & {ENTRY_BITS{ring_read[i]}};
  end

  always_comb begin
    ring_oldest = '0;
    for (int i = 0; i < RING; i++) begin
      ring_oldest = ring_oldest | ring_masked[i];
    end
  end

  // the head loads from the ring whenever the ring holds an entry, so its data select waits for no head_taken
  always_ff @(posedge core_clk) begin
    if (from_ring || from_input) begin
      head_entry <= (ring_count != 3'd0) ? ring_oldest : in_entry;
    end
  end

  assign head_op = head_entry[51:49];
  assign head_ack = head_entry[48];
  assign head_sem = head_entry[47:37];
  assign head_engine = head_entry[36:32];
  assign head_tag = head_entry[31:24];
  assign head_amount = head_entry[23:8];
  assign head_target = head_entry[7:0];

  // request credits, the full allowance again after every link fall
  always_ff @(posedge core_clk) begin
    if (core_rst || !link_now) begin
      owed <= 4'(DEPTH);
      req_credit <= 1'b0;
    end else begin
      req_credit <= link_up_next & ((owed != 4'd0) | head_taken);
      if (owed != 4'd0 && !head_taken) begin
        owed <= owed - 4'd1;
      end
    end
  end

endmodule
