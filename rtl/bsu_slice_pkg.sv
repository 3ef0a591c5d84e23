package bsu_slice_pkg;

  // queue depths, derived in the plan
  localparam int WALK_DEPTH = 6;
  localparam int RESPONSE_DEPTH = 6;

  // semaphore word, bits 56:0 of a bank row
  typedef struct packed {
    logic        valid;
    logic [6:0]  tail;
    logic [6:0]  head;
    logic        barrier;
    logic [6:0]  limit;
    logic [17:0] surplus;
    logic [15:0] count;
  } sem_word_t;

  // waiter entry, bits 31:0 of a waiter row
  typedef struct packed {
    logic [2:0]  port;
    logic [4:0]  engine;
    logic [7:0]  tag;
    logic [15:0] unpaid;
  } waiter_t;

  // wakeup FIFO entry
  typedef struct packed {
    logic [2:0] port;
    logic [4:0] engine;
    logic [7:0] tag;
    logic [7:0] index;
  } wakeup_t;

  // input register
  typedef struct packed {
    logic        request;
    logic        walk;
    logic        detach;
    logic        purge;
    logic        first;
    logic [2:0]  op;
    logic [7:0]  index;
    logic [17:0] amount;
    logic [7:0]  target;
    logic [7:0]  ports;
    logic [7:0]  ack;
    logic [39:0] engine;
    logic [63:0] tag;
    logic [6:0]  entry;
  } stage0_t;

  // S2 register
  typedef struct packed {
    logic        request;
    logic        walk;
    logic        detach;
    logic        purge;
    logic [7:0]  index;
    logic [6:0]  entry;
    logic [6:0]  link;
    sem_word_t   word;
    logic        pay;
    logic        park;
    logic        park_empty;
    logic        complete;
    logic [8:0]  pool_delta;
    logic [15:0] unpaid;
    logic [2:0]  port;
    logic [39:0] engine;
    logic [63:0] tag;
    logic        respond;
    logic [2:0]  code;
    logic [15:0] data;
    logic [7:0]  ports;
  } stage2_t;

endpackage
