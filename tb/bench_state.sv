// State the testbench shares with its memory models.
package bench_state;

  bit scan_active = 0;  // test mode on, memory models stop judging their pins

endpackage
