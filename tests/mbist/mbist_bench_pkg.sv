package mbist_bench_pkg;

  // core reset as the benches drive it, for the pin checks at the macros
  logic core_reset = 1'b0;
  int   core_resets = 0;

endpackage
