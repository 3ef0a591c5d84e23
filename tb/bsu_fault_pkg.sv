package bsu_fault_pkg;

  // fault planted in one macro model: -1 for none
  int stuck_macro = -1;
  int stuck_bit = 0;
  logic stuck_value = 1'b0;

endpackage
