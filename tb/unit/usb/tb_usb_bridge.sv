`timescale 1ns/1ps
module tb;
  logic usb_clk=0, core_clk=0, usb_rst_n=1, core_rst_n=1;
  always #5 usb_clk = ~usb_clk;
  always #10 core_clk = ~core_clk;
  logic [15:0] din, dout; logic doe; logic [1:0] beo; logic rxf_n, txe_n, rd_n, wr_n, oe_n, siwu_n;
  logic psel, penable, pwrite; logic [11:0] paddr; logic [31:0] pwdata, prdata; logic pready;
  fh_usb_bridge u(.usb_clk, .usb_rst_n, .core_clk, .core_rst_n, .usb_data_in(din), .usb_data_out(dout), .usb_data_oe(doe),
    .usb_be_in(2'b11), .usb_be_out(beo), .usb_rxf_n(rxf_n), .usb_txe_n(txe_n), .usb_rd_n(rd_n), .usb_wr_n(wr_n), .usb_oe_n(oe_n), .usb_siwu_n(siwu_n),
    .psel, .penable, .pwrite, .paddr, .pwdata, .prdata, .pready, .trace_available(13'd0), .trace_grant(), .trace_grant_count(), .trace_rd_en(), .trace_rd_valid(1'b0), .trace_record('0));
  // register file slave
  logic [31:0] regs [0:1023];
  assign pready = 1'b1;
  always_ff @(posedge core_clk) if (psel && penable && pwrite) regs[paddr[11:2]] <= pwdata;
  assign prdata = regs[paddr[11:2]];
  // ft600: host to device queue
  logic [15:0] h2d[$]; logic [15:0] d2h[$];
  assign rxf_n = (h2d.size() == 0);
  assign din = (!oe_n && h2d.size() != 0) ? h2d[0] : 16'hxxxx;
  assign txe_n = 1'b0;
  always @(posedge usb_clk) begin
    automatic bit take = !rd_n && !rxf_n;
    automatic bit give = !wr_n && !txe_n;
    automatic logic [15:0] word = dout;
    #0.5;
    if (take) void'(h2d.pop_front());
    if (give) d2h.push_back(word);
  end
  int errors = 0;
  initial begin
    for (int i=0;i<1024;i++) regs[i] = 32'h1000_0000 + i;
    #1 usb_rst_n = 0; core_rst_n = 0; #100 usb_rst_n = 1; core_rst_n = 1;
    #200;
    // five reads back to back, then a write and read back
    for (int k=0;k<5;k++) begin h2d.push_back(16'hA502); h2d.push_back(16'(k*4)); end
    h2d.push_back(16'hA501); h2d.push_back(16'h0014); h2d.push_back(16'hDEAD); h2d.push_back(16'hBEEF);
    h2d.push_back(16'hA502); h2d.push_back(16'h0014);
    // a trace read straight after a register read, with no record available
    h2d.push_back(16'hA503); h2d.push_back(16'd4);
    #60000;
    if (d2h.size() != 5*3 + 1 + 3 + 2) begin errors++; $display("got %0d words", d2h.size()); end
    if (d2h[19] != 16'h5A03 || d2h[20] != 16'd0) begin errors++; $display("trace header %h %h", d2h[19], d2h[20]); end
    for (int k=0;k<5;k++) begin
      if (d2h[3*k] != 16'h5A02 || {d2h[3*k+1], d2h[3*k+2]} != 32'h1000_0000 + k) begin errors++; $display("read %0d: %h %h %h", k, d2h[3*k], d2h[3*k+1], d2h[3*k+2]); end
    end
    if (d2h[15] != 16'h5A01) begin errors++; $display("write ack %h", d2h[15]); end
    if (d2h[16] != 16'h5A02 || {d2h[17], d2h[18]} != 32'hDEADBEEF) begin errors++; $display("readback %h %h %h", d2h[16], d2h[17], d2h[18]); end
    foreach (d2h[i]) $write("%h ", d2h[i]); $display("");
    if (errors == 0) $display("PASS usb"); else $display("FAIL usb %0d", errors);
    $finish;
  end
endmodule
