  // host protocol at the FT600 with TXE# and RXF# pulses at random edges: a
  // trace read straight after a register read, commands sent back to back,
  // write and read back of every parameter, and reads of an undefined address
  task automatic case_usb_host();
    logic [31:0] value;
    logic [31:0] values[$];
    int          received;
    int          addresses[$];
    int          undefined;

    u_usb.txe_busy_permille = 150;
    u_usb.rxf_busy_permille = 150;
    fast_profile();
    power_up();
    write_parameters();
    foreach (reg_order[k]) begin
      reg_read(reg_order[k], value);
      if (value != reg_value[reg_order[k]])
        error($sformatf("%s reads %08x after writing %08x", reg_order[k], value, reg_value[reg_order[k]]));
    end
    undefined = 0;
    while (regmap_name(undefined) != "") undefined += 4;
    reg_read_address(undefined, value);
    if (value != 0) error($sformatf("undefined address 0x%03x reads %08x", undefined, value));

    trace_drain = 1'b0;
    reg_read("ID", value);
    trace_read(4, received);
    trace_drain = 1'b1;

    addresses = '{reg_address("ID"), reg_address("DEADLINE_OFFSET"), reg_address("WINDOW_EARLY"),
                  reg_address("WINDOW_LATE"), reg_address("ID")};
    reg_read_many(addresses, values);
    if (values.size() != 5 || values[0] != 32'h4648_0001 || values[1] != reg_value["DEADLINE_OFFSET"]
        || values[4] != 32'h4648_0001)
      error($sformatf("reads sent back to back answered %p", values));

    start_egress();
    wait_store_built();
    enable_links(8'hFF, 1'b1);
    wait_state(8'hFF, 2'd3, 200.0);
    start_peers();
    wait_periods(3);
    finish_run();
  endtask
