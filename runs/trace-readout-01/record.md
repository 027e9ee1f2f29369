# Trace readout over twenty reads

`make sim-trace_readout_full` on commit 7acffc9, with the testbench built at
-O1. The case is `trace_readout_ms` run over twenty reads: all eight links
saturated with data fragments, random FT600 flags, and the host reading the
trace once a millisecond. It had failed before on the testbench's 100 us
quiet wait for responses, against link 6's 221 us round trip; the wait was
lengthened since, and this is its first run after that.

```
trace_readout_full PASS sim=PASS check=PASS sim_s=1649 check_s=2 fragments judged 18304; symbols released 300;
trace: 18936 records at the tap, 18935 read by the host, 0 flushed, 0 refused
hyperram: 18939 records written, 19035 read back, 18935 matched to the host's, 2303 writes, 1288 reads, 323 with doubled latency, 99 calibration reads
hyperram: 1189 read bursts checked word by word
insertions: 18304 checked, worst 360 ticks against 512
egress: 302 symbols on all lanes, worst lane spread 0 ps, side skew 0 ps
usb: 424 commands, 24 trace reads
```

Each read answered between 916 and 934 records in 365 to 407 us. The one
record at the tap that the host did not read was written after the
testbench began to drain, which the case's loss check leaves out. The
reference model found no mismatch over the 18,304 fragments and 300
symbols, with the release offset at 12.816667 us throughout.
