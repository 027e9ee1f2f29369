  // host side of the usb device: one command at a time, in order

  // a usb reset drops the reply, and with it a word the FT600 refused
  always @(posedge usb_clk) if (!`FH_USB_RST_N) u_usb.refused_valid = 1'b0;

  bit     host_busy = 1'b0;
  // in host mode the host tool drives the protocol and no task here runs
  bit     host_mode = 1'b0;
  longint host_timeout_ps = 400_000_000;
  int     host_commands = 0;
  int     flip_usb_record = -1;

  task automatic host_acquire();
    while (host_busy) @(posedge usb_clk);
    host_busy = 1'b1;
  endtask

  task automatic host_release();
    host_busy = 1'b0;
  endtask

  // The run ends at the first host time-out, because every later command
  // would wait out its own time-out behind a bridge that stopped answering.
  task automatic host_stuck();
    note("usb: the bridge stopped answering, the run ends");
    conclude();
  endtask

  // the time returned is the edge at which the FPGA took the last word
  task automatic host_send(input logic [15:0] words[$], output longint last_ps, output bit ok);
    int     target = u_usb.taken + words.size();
    longint limit = now_ps() + host_timeout_ps;
    foreach (words[k]) u_usb.to_fpga.push_back(words[k]);
    ok = 1'b1;
    while (u_usb.taken < target) begin
      @(posedge usb_clk);
      if (now_ps() > limit) begin
        error($sformatf("usb: the FPGA took %0d of %0d command words", words.size() - (target - u_usb.taken),
                        words.size()));
        u_usb.to_fpga.delete();
        ok = 1'b0;
        last_ps = now_ps();
        host_stuck();
        return;
      end
    end
    last_ps = u_usb.taken_ps[target - 1];
  endtask

  // time at which the FPGA gave the last word received
  longint host_last_word_ps = 0;

  task automatic host_receive(input int count, output logic [15:0] words[$], output bit ok);
    longint limit = now_ps() + host_timeout_ps;
    words.delete();
    ok = 1'b1;
    while (u_usb.from_fpga.size() < count) begin
      @(posedge usb_clk);
      if (now_ps() > limit) begin
        error($sformatf("usb: %0d of %0d response words arrived", u_usb.from_fpga.size(), count));
        ok = 1'b0;
        host_stuck();
        return;
      end
    end
    repeat (count) begin
      words.push_back(u_usb.from_fpga.pop_front());
      host_last_word_ps = u_usb.from_fpga_ps.pop_front();
    end
  endtask

  // parameter writes are listed only when they restore the values after a
  // core reset, because the model judges with the reset values until then
  bit list_parameters = 1'b0;

  function automatic bit listed_register(input string name);
    return name == "CONTROL" || name == "SOFT_RESET" || name == "AIR_TIME_LOAD" || name == "ECC_INJECT"
           || name == "RECOVERY_CONTROL" || name == "RECOVERY_MARGIN" || list_parameters;
  endfunction

  task automatic reg_write(input string name, input logic [31:0] value);
    logic [15:0] words[$];
    logic [15:0] reply[$];
    longint      last_ps;
    bit          ok;
    int          address = reg_address(name);
    // a load takes effect before the answer returns
    if (name == "CONTROL" && value[2]) loads_expected++;
    host_acquire();
    host_send('{16'hA501, 16'(address), value[31:16], value[15:0]}, last_ps, ok);
    if (ok) host_receive(1, reply, ok);
    host_release();
    host_commands++;
    if (ok && reply[0] != 16'h5A01)
      error($sformatf("usb: register write of %s answered %04x", name, reply[0]));
    if (listed_register(name))
      add_event(last_ps, "register_write", $sformatf(", \"name\": \"%s\", \"value\": %0d", name, value));
    if (name == "ECC_INJECT" && value[1:0] != 0)
      add_event(last_ps, "ecc_inject", value[0] ? string'(", \"error\": \"single\"")
                                                  : string'(", \"error\": \"double\""));
    if (name == "CONTROL") control_written(value, last_ps);
  endtask

  // Register writes aimed at one core cycle. The command waits in the bridge
  // without its last word, which is given 1 ns after a core clock edge. The
  // usb and core clocks keep their phase in the testbench, so the bridge
  // takes a fixed number of cycles from there to the register access, and a
  // first write measures it. Cycles are named by their air_time value, so
  // no load may fall between the measurement and the aim.
  int          aimed_latency = -1;
  int          aimed_address;
  logic [31:0] aimed_value;
  string       aimed_name;
  int          aimed_words;

  task automatic aimed_write_prepare(input string name, input logic [31:0] value);
    longint limit;
    aimed_name    = name;
    aimed_value   = value;
    aimed_address = reg_address(name);
    host_acquire();
    aimed_words = u_usb.taken + 4;
    u_usb.to_fpga.push_back(16'hA501);
    u_usb.to_fpga.push_back(16'(aimed_address));
    u_usb.to_fpga.push_back(value[31:16]);
    limit = now_ps() + host_timeout_ps;
    while (u_usb.taken < aimed_words - 1) begin
      @(posedge usb_clk);
      if (now_ps() > limit) begin
        error("usb: the FPGA did not take the first words of an aimed write");
        host_stuck();
      end
    end
    repeat (8) @(posedge usb_clk);
  endtask

  function automatic bit register_access(input int address);
`ifndef FH_GATE
    return `FH_CORE.u_regs.write && `FH_CORE.u_regs.paddr == 12'(address);
`else
    error("aimed writes need the register block's strobe, which the netlist does not keep");
    return 1'b1;
`endif
  endfunction

  // with measure set the last word goes at the next edge and the latency is
  // taken; otherwise it goes so that the access falls in cycle access_air
  task automatic aimed_write_fire(input bit measure, input logic [31:0] access_air,
                                  output logic [31:0] seen_air);
    logic [15:0] reply[$];
    logic [31:0] given_air;
    bit          ok;
    int          cycles = 0;

    if (!measure && aimed_latency < 0) error("aimed write before its latency was measured");
    @(posedge dut.core_clk);
    #1;
    if (!measure) begin
      if (s32(access_air - 32'(aimed_latency) - `FH_AIR_TIME) < 0)
        error($sformatf("aimed write of %s: cycle %08x has passed", aimed_name, access_air));
      while (s32(access_air - 32'(aimed_latency) - `FH_AIR_TIME) > 0) begin
        @(posedge dut.core_clk);
        #1;
      end
    end
    given_air = `FH_AIR_TIME;
    if (aimed_name == "CONTROL" && aimed_value[2]) loads_expected++;
    u_usb.to_fpga.push_back(aimed_value[15:0]);

    do begin
      @(posedge dut.core_clk);
      #1;
      cycles++;
    end while (!register_access(aimed_address) && cycles < 1000);
    seen_air = `FH_AIR_TIME;
    if (cycles >= 1000) error($sformatf("aimed write of %s never reached the register block", aimed_name));
    if (measure) begin
      aimed_latency = int'(seen_air - given_air);
      note($sformatf("usb: register access %0d cycles after the last command word", aimed_latency));
    end

    host_receive(1, reply, ok);
    host_release();
    host_commands++;
    if (ok && reply[0] != 16'h5A01)
      error($sformatf("usb: register write of %s answered %04x", aimed_name, reply[0]));
    if (listed_register(aimed_name))
      add_event(u_usb.taken_ps[aimed_words - 1], "register_write",
                $sformatf(", \"name\": \"%s\", \"value\": %0d", aimed_name, aimed_value));
    if (aimed_name == "CONTROL") control_written(aimed_value, u_usb.taken_ps[aimed_words - 1]);
  endtask

  task automatic reg_write_aimed(input string name, input logic [31:0] value, input bit measure,
                                 input logic [31:0] access_air, output logic [31:0] seen_air);
    aimed_write_prepare(name, value);
    aimed_write_fire(measure, access_air, seen_air);
  endtask

  // a command aimed at one cycle: the bridge takes every word but the last,
  // and the case gives the last word with aimed_last at the chosen time
  task automatic aimed_prepare(input logic [15:0] words[$]);
    longint limit = now_ps() + host_timeout_ps;
    int     target;
    host_acquire();
    target = u_usb.taken + words.size();
    foreach (words[k]) u_usb.to_fpga.push_back(words[k]);
    while (u_usb.taken < target) begin
      @(posedge usb_clk);
      if (now_ps() > limit) begin
        error("usb: the FPGA did not take the first words of an aimed command");
        host_stuck();
      end
    end
    repeat (8) @(posedge usb_clk);
  endtask

  task automatic aimed_last(input logic [15:0] word);
    u_usb.to_fpga.push_back(word);
    host_commands++;
  endtask

  task automatic reg_read_address(input int address, output logic [31:0] value);
    logic [15:0] reply[$];
    longint      last_ps;
    bit          ok;
    value = '0;
    if (address < 0) error("register read of an address outside the map");
    host_acquire();
    host_send('{16'hA502, 16'(address)}, last_ps, ok);
    if (ok) host_receive(3, reply, ok);
    host_release();
    host_commands++;
    if (!ok) return;
    if (reply[0] != 16'h5A02)
      error($sformatf("usb: register read of %03x answered %04x", address, reply[0]));
    value = {reply[1], reply[2]};
  endtask

  // several reads sent back to back, answered in order
  task automatic reg_read_many(input int addresses[$], output logic [31:0] values[$]);
    logic [15:0] words[$];
    logic [15:0] reply[$];
    longint      last_ps;
    bit          ok;
    longint      saved_timeout = host_timeout_ps;
    values.delete();
    // a counter read may wait for a whole turn of the register block's scan
    host_timeout_ps = host_timeout_ps + 3_000_000 * addresses.size();
    foreach (addresses[k]) begin
      if (addresses[k] < 0) error("register read of an address outside the map");
      words.push_back(16'hA502);
      words.push_back(16'(addresses[k]));
    end
    host_acquire();
    host_send(words, last_ps, ok);
    if (ok) host_receive(3 * addresses.size(), reply, ok);
    host_release();
    host_timeout_ps = saved_timeout;
    host_commands += addresses.size();
    foreach (addresses[k]) begin
      if (!ok) values.push_back('0);
      else begin
        if (reply[3*k] != 16'h5A02)
          error($sformatf("usb: register read of %03x answered %04x", addresses[k], reply[3*k]));
        values.push_back({reply[3*k+1], reply[3*k+2]});
      end
    end
  endtask

  task automatic reg_read(input string name, output logic [31:0] value);
    reg_read_address(reg_address(name), value);
  endtask

  // trace records as the host reads them
  typedef struct {
    logic [127:0] record;
    longint       time_ps;
    longint       sent_ps;
    longint       command_ps;
  } record_t;

  record_t usb_records[$];
  int      usb_trace_reads = 0;

  task automatic trace_read(input int count, output int received);
    logic [15:0]  reply[$];
    logic [15:0]  words[$];
    logic [127:0] record;
    longint       last_ps;
    bit           ok;
    record_t      entry;
    received = 0;
    host_acquire();
    host_send('{16'hA503, 16'(count)}, last_ps, ok);
    if (ok) host_receive(2, reply, ok);
    if (ok && (reply[0] != 16'h5A03 || reply[1] > count)) begin
      error($sformatf("usb: trace read of %0d answered %04x %04x", count, reply[0], reply[1]));
      ok = 1'b0;
    end
    if (ok) begin
      received = reply[1];
      for (int index = 0; index < received && ok; index++) begin
        host_receive(8, words, ok);
        for (int k = 0; k < 8; k++) record[16*k +: 16] = words[k];
        if (usb_records.size() == flip_usb_record) record[0] = ~record[0];
        entry.record  = record;
        entry.time_ps = now_ps();
        entry.sent_ps = host_last_word_ps;
        entry.command_ps = last_ps;
        usb_records.push_back(entry);
        usb_record_read(entry);
      end
    end
    host_release();
    host_commands++;
    usb_trace_reads++;
  endtask

  // Background trace readout, so that the record FIFO never fills. A reply
  // waits for its records' fetch, so while a case keeps the controller from
  // reading the ring the drain asks only for records already fetched.
  bit     trace_drain = 1'b1;
  bit     trace_fetched_only = 1'b0;
  real    trace_poll_ns = 5000.0;

  function automatic int trace_request();
`ifndef FH_GATE
    if (trace_fetched_only) return int'(`FH_HRAM.usb_held) < 256 ? int'(`FH_HRAM.usb_held) : 256;
`endif
    return 256;
  endfunction

  initial begin : drain
    int received;
    int requested;
    wait (run_started);
    forever begin
      #(trace_poll_ns);
      if (!trace_drain) continue;
      do begin
        requested = trace_request();
        received = 0;
        if (requested != 0) trace_read(requested, received);
      end while (requested != 0 && received == requested && trace_drain);
    end
  end

  // one clause 22 frame through MDIO_COMMAND, waiting for MDIO_STATUS.busy
  // to fall; the frame takes 25.6 us
  int mdio_busy_seen = 0;

  task automatic mdio_wait_idle(output logic [31:0] status);
    realtime limit = $realtime + 100_000.0;
    do begin
      wait_us(2.0);
      reg_read("MDIO_STATUS", status);
    end while (status[16] && $realtime < limit);
    if (status[16]) error("mdio: MDIO_STATUS.busy still high after 100 us");
  endtask

  task automatic mdio_frame(input bit read, input int phy, input int register, input logic [15:0] value,
                            output logic [15:0] data);
    logic [31:0] status;
    reg_write("MDIO_COMMAND", {5'd0, read, 5'(phy), 5'(register), value});
    reg_read("MDIO_STATUS", status);
    if (status[16]) mdio_busy_seen++;
    else error($sformatf("mdio: MDIO_STATUS %08x right after the command, busy is low", status));
    mdio_wait_idle(status);
    data = status[15:0];
  endtask

  task automatic mdio_write(input int phy, input int register, input logic [15:0] value);
    logic [15:0] data;
    mdio_frame(1'b0, phy, register, value, data);
  endtask

  task automatic mdio_read_check(input int phy, input int register, input logic [15:0] expected);
    logic [15:0] data;
    mdio_frame(1'b1, phy, register, 16'd0, data);
    if (data !== expected)
      error($sformatf("mdio: PHY %0d register %0d reads %04x, expected %04x", phy, register, data, expected));
  endtask
