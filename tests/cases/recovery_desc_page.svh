  // A descriptor and its page copy both uncorrectable: link 5's fragment
  // leaves poisoned from the page fields as read, its chain is kept, and
  // the leak event starts the recovery.
  task automatic case_recovery_desc_page();
    logic [31:0] leaks;
    recovery_expect("count", 1);
    recovery_expect("cause", 3);
    leak_case_start();
    inject_sorter(5, "sorter_descriptor_both", 1'b1);
    leak_case_finish(3);
    reg_read_address(regmap_address("STORE_LEAKS"), leaks);
    if (leaks[31:16] != 16'd1) error($sformatf("STORE_LEAKS reads %08x, expected one chain kept", leaks));
    conclude();
  endtask
