package pfp_fault_pkg;

  // slice s of u_slice_<s>, -1 for none
  int fault_slice = -1;

  // 0 to 3 stream-table bank, 4 tag table
  int fault_macro = -1;

  // stuck cell
  int fault_row = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;

  // a second row with the same stuck bit in the same macro, -1 for none
  int fault_second_row = -1;

endpackage
