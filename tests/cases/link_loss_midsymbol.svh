  // Link 5 sends eight fragments a symbol and loses its carrier after the
  // fourth of one symbol. Its lane sends the four and a missing mark, and
  // marks the later symbols missing.
  task automatic case_link_loss_midsymbol();
    symbol_change_t cut;

    reference_profile();
    peer[5].frag_count = 8;
    cut = no_symbol_change();
    cut.carrier_drop_after = 4;
    change_symbol(5, 2, cut);
    bring_up();
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(4);
    if (peer[5].carrier) error("link 5 kept its carrier");
    finish_run();
  endtask
