  // A leak that no decoder sees, under traffic on every link: the page count
  // of a link 3 fragment's descriptor is written one smaller, with good check
  // bits, in the descriptor table and its page copy, so that its lane engine
  // returns one page fewer than the insertion stored. The chain goes back
  // whole, but one page stays counted against the link and off the free
  // count. The slot audit finds the slot after its takes, and the recovery
  // reclaims exactly that page.
  int audit_slot_planted = -1;

  task automatic plant_page_count(input int link);
    fh_pkg::desc_t written;
    logic [$bits(`FH_SORTER.entry_wr_data)-1:0] entry_word;
    logic [$bits(`FH_SORTER.pages_wr_data)-1:0] pages_word;
    do @(negedge dut.core_clk);
    while (!(dut.core_rst_n && `FH_SORTER.desc_wr_en && `FH_SORTER.desc_wr_data.link == 3'(link)
             && `FH_SORTER.desc_wr_data.frag_index == 8'd1 && !`FH_SORTER.desc_wr_data.control));
    written = `FH_SORTER.desc_wr_data;
    audit_slot_planted = int'(written.slot);
    // the page count is the low five bits of both words
    entry_word = `FH_SORTER.entry_wr_data;
    pages_word = `FH_SORTER.pages_wr_data;
    entry_word[4:0] = written.pages - 5'd1;
    pages_word[4:0] = written.pages - 5'd1;
    force `FH_SORTER.entry_wr_data = entry_word;
    force `FH_SORTER.pages_wr_data = pages_word;
    @(negedge dut.core_clk);
    release `FH_SORTER.entry_wr_data;
    release `FH_SORTER.pages_wr_data;
    note($sformatf("link %0d seq %0d: descriptor written with %0d pages for %0d, slot %0d", link, written.seq,
                   written.pages - 5'd1, written.pages, audit_slot_planted));
  endtask

  task automatic case_recovery_audit();
    recovery_status_t view;
    recovery_expect("count", 1);
    recovery_expect("cause", 8);
    recovery_expect("reclaimed_pages", 1);
    recovery_expect("reclaimed_descriptors", 0);
    recovery_expect("audit_found", 1);
    leak_case_start();
    plant_page_count(3);
    recovery_expect("audit_slot", audit_slot_planted);
    leak_case_finish(8);
    read_recovery_status(view);
    if (!view.audit_found || view.audit_slot != audit_slot_planted)
      error($sformatf("RECOVERY_STATUS shows audit_found %0d, slot %0d, expected slot %0d", view.audit_found,
                      view.audit_slot, audit_slot_planted));
    if (view.reclaimed_pages != 1 || view.reclaimed_descriptors != 0)
      error($sformatf("recovery reclaimed %0d pages and %0d descriptors, expected the one page",
                      view.reclaimed_pages, view.reclaimed_descriptors));
    conclude();
  endtask
