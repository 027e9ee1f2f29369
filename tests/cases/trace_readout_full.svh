  // the readout case of trace_readout_ms over 20 reads, outside CI
  task automatic case_trace_readout_full();
    readout_every_ms(20);
  endtask
