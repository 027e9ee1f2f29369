  // expect: ns between transactions, under 40 ns
  // after the configuration write CS# is held low at the pin past the end of
  // the calibration's pattern write, and raised for the hram_clk cycle in
  // which the controller has lowered it for the first tap read but the pin
  // has not yet followed, so the recovery gap is about 10 ns
  task automatic case_selftest_hram_cs_gap();
    realtime limit;
    fork
      power_up();
    join_none
    wait (u_hram.cr0_writes != 0);
    @(posedge dut.hram_cs_n_idle);
    #0.5;
    force hram_cs_n = 1'b0;
    limit = $realtime + 3_000.0;
    do begin
      @(posedge dut.hram_clk);
      #0.5;
    end while (dut.hram_cs_n_idle && $realtime < limit);
    if (dut.hram_cs_n_idle) error("no transaction followed within 3 us");
    force hram_cs_n = 1'b1;
    @(posedge dut.hram_clk);
    #0.5;
    force hram_cs_n = 1'b0;
    #1.0;
    release hram_cs_n;
    expect_violations(1);
  endtask
