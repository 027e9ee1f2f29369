  // A descriptor free FIFO entry uncorrectable: once every fresh descriptor
  // has been used, the entry after the FIFO's next read is hit, and the
  // descriptor it held is discarded at its read, which starts the recovery.
  task automatic inject_free_entry();
    int address;
    while (!`FH_SORTER.free_list.fresh[8]) wait_us(5.0);
    do @(negedge dut.core_clk);
    while (int'(`FH_SORTER.free_list.stored) < 4);
    address = (int'(`FH_SORTER.free_list.rd_pointer) + 1) % 256;
    `FH_SORTER.free_list.fifo.macro.flip_word(address, flip_mask(1'b1));
    do @(posedge dut.core_clk);
    while (`FH_SORTER.free_list.fifo.macro.flips_done != `FH_SORTER.free_list.fifo.macro.flip_requests);
    memory_error_event("sorter_free", 1'b1);
    note($sformatf("free FIFO entry %0d made uncorrectable", address));
  endtask

  task automatic case_recovery_free_fifo();
    recovery_status_t view;
    recovery_expect("count", 1);
    recovery_expect("cause", 7);
    leak_case_start();
    inject_free_entry();
    leak_case_finish(7);
    read_recovery_status(view);
    if (view.audit_found) error("the slot audit reported a leak for a lost free FIFO entry");
    conclude();
  endtask
