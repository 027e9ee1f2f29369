  // Netlist nets behind the shared monitors' signals. Synthesis flattens the
  // design and keeps a name only on some nets, and a name it keeps can be left
  // on a wire that nothing drives (the reset synchronizers' stages[1], for
  // example), so every net below is checked against the synthesized netlist
  // by tb/top/check_gate_probes.py before the build.

  // domain resets, taken at the second stage of each synchronizer
  wire        probe_core_rst_n       = dut.\u_clocks.u_sync_core.stages_TRELLIS_FF_DI_Q ;
  wire        probe_tx_rst_n         = dut.\u_clocks.u_sync_tx.stages_TRELLIS_FF_DI_Q ;
  wire        probe_sclk_left_rst_n  = dut.\u_clocks.u_sync_sclk_left.stages_TRELLIS_FF_DI_Q ;
  wire        probe_sclk_right_rst_n = dut.\u_clocks.u_sync_sclk_right.stages_TRELLIS_FF_DI_Q ;
  wire        probe_usb_rst_n        = dut.\u_clocks.u_sync_usb.stages_TRELLIS_FF_DI_Q ;
  wire        probe_hram_rst_n       = dut.\u_clocks.u_sync_hram.stages_TRELLIS_FF_DI_Q ;
  wire [7:0]  probe_rx_rst_n         = {dut.\u_clocks.g_rx[7].u_sync_rx.stages_TRELLIS_FF_DI_Q ,
                                        dut.\u_clocks.g_rx[6].u_sync_rx.stages_TRELLIS_FF_DI_Q ,
                                        dut.\u_clocks.g_rx[5].u_sync_rx.stages_TRELLIS_FF_DI_Q ,
                                        dut.\u_clocks.g_rx[4].u_sync_rx.stages_TRELLIS_FF_DI_Q ,
                                        dut.\u_clocks.g_rx[3].u_sync_rx.stages_TRELLIS_FF_DI_Q ,
                                        dut.\u_clocks.g_rx[2].u_sync_rx.stages_TRELLIS_FF_DI_Q ,
                                        dut.\u_clocks.g_rx[1].u_sync_rx.stages_TRELLIS_FF_DI_Q ,
                                        dut.\u_clocks.g_rx[0].u_sync_rx.stages_TRELLIS_FF_DI_Q };

  // core time and the sorter's insertions
  wire [31:0]     probe_air_time  = dut.\u_core.air_time ;
  wire            probe_insert_go = dut.\u_core.u_sorter.ops.ins_go ;
  fh_pkg::desc_t  probe_insert_desc;

  assign probe_insert_desc = dut.\u_core.u_sorter.ops.input_desc ;

  // The register behind merged_valid keeps no name, so the trace tap takes
  // the admitted records only. A record refused at admission is still seen,
  // because it is counted as lost and the end of the run compares the count.
  wire [127:0] probe_tap_record = dut.\u_core.u_trace.merged_record ;
  wire         probe_tap_admit  = dut.\u_core.u_trace.admit ;
  wire         probe_trace_active = dut.\u_core.u_trace.core_active ;

  // output enables of the bidirectional pins
  wire probe_hram_dq_t   = dut.\g_hram_dq[0].u_dq._TECHMAP_REPLACE_ .T;
  wire probe_hram_rwds_t = dut.\u_rwds._TECHMAP_REPLACE_ .T;
  wire probe_usb_data_t  = dut.\g_usb_data[0].u_data._TECHMAP_REPLACE_ .T;
  wire probe_mdio_t      = dut.\u_mdio._TECHMAP_REPLACE_ .T;

  // A probe on a net that nothing drives reads as a constant in a two-state
  // simulator, so every domain must be out of reset when the run starts.
  initial begin : probe_check
    wait (run_started);
    if ({probe_hram_rst_n, probe_usb_rst_n, probe_sclk_right_rst_n, probe_sclk_left_rst_n,
         probe_tx_rst_n, probe_rx_rst_n} != '1)
      error("a domain reset probe of the netlist is still low when the run starts");
  end

  // the self-test's planted fault: bit 4 of link 3's estimator difference
  // stuck at 1, which the reference model must see in the link's estimates
  initial
    if ($test$plusargs("gate_fault")) force dut.\u_core.g_link[3].u_link.estimator.p_diff [4] = 1'b1;
