  // expect: more than one sclk period
  // egress_offset two sclk cycles above its rebase after the second start-up
  task automatic case_selftest_startup_repeat();
    startup_repeat(1'b0, 1'b1);
  endtask
