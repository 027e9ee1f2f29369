  // expect: CS# fell with CK high
  // CK is forced high at the pin once the controller has lowered CS# for the
  // transaction after the configuration write, before CS# reaches the pin,
  // and forced low again 1 ns after CS# has fallen there, ahead of the
  // transaction's first CK edge
  task automatic case_selftest_hram_ck_cs_fall();
    fork
      power_up();
    join_none
    wait (u_hram.cr0_writes != 0);
    @(negedge dut.hram_cs_n_idle);
    #0.5;
    force hram_ck_p = 1'b1;
    @(negedge hram_cs_n);
    #1.0;
    if (dut.u_hram_phy.u_ck_p.data || u_hram.clock != -1)
      error("the transaction's first CK edge came before the force ended");

    // a release alone would leave the forced level on the net
    force hram_ck_p = 1'b0;
    #0.1;
    release hram_ck_p;
    expect_violations(1);
  endtask
