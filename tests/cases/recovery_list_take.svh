  // A list entry uncorrectable at a take leaks link 6's list of one symbol.
  // The take's leak event starts the recovery, and the slot audit finds the
  // same slot once its lane engines are idle, which is merged.
  task automatic case_recovery_list_take();
    recovery_status_t view;
    int               slot;
    recovery_expect("count", 1);
    recovery_expect("cause", 5);
    leak_case_start();
    inject_sorter(6, "sorter_list_take", 1'b1);
    slot = int'(inserted.slot);
    leak_case_finish(5);
    read_recovery_status(view);
    if (!view.audit_found || view.audit_slot != slot)
      error($sformatf("slot audit found %0d in slot %0d, expected the leaked slot %0d", view.audit_found,
                      view.audit_slot, slot));
    if (view.reclaimed_pages == 0 || view.reclaimed_descriptors == 0)
      error($sformatf("recovery reclaimed %0d pages and %0d descriptors after a list leak", view.reclaimed_pages,
                      view.reclaimed_descriptors));
    conclude();
  endtask
