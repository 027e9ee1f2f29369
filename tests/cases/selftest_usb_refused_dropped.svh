  // expect: taken before it is written again
  // The bridge moves past every word it writes, taken or refused, from the
  // first trace record the host reads on. The queue's and the WR# logic's
  // copies of the confirmation are forced with it, so that the copies of the
  // queue flags stay equal. The sent flag is forced to its own expression, so that it
  // keeps its confirmation and R stays right. The
  // FT600 model reports a dropped word only when another word follows it,
  // so the plant waits for the trace replies, whose records run to eight
  // words, rather than hitting the one-word answer of a register write.
  // The forces are renewed in the middle of every cycle, because Verilator
  // holds a forced expression at its value when the force ran.
  task automatic case_selftest_usb_refused_dropped();
    fork
      begin
        wait (usb_records.size() != 0);
        forever begin
          @(negedge usb_clk);
          force `FH_BRIDGE.confirm = `FH_BRIDGE.write_edge;
          force `FH_BRIDGE.queue_confirm = `FH_BRIDGE.queue_write_edge;
          force `FH_BRIDGE.strobe_confirm = `FH_BRIDGE.strobe_write_edge;
          force `FH_BRIDGE.trace_sent = `FH_BRIDGE.queue_write_edge && !`FH_BRIDGE.txe_registered
                                        && `FH_BRIDGE.last_edge;
        end
      end
    join_none
    case_usb_refusals();
  endtask
