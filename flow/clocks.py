# Clock constraints for routing a placed design, run by nextpnr-ecp5 --pre-route.
#
# A design placed by one nextpnr call and routed by another (--no-pack
# --no-place) loses the LPF's FREQUENCY constraints, because they name the
# clock nets before packing and the packer renames a promoted clock net to
# $glbnet$NAME and a clock from a pad to NAME$TRELLIS_IO_IN. This script
# reads the FREQUENCY lines of the LPF again and constrains every net that
# carries one of those names. It stops the run when a line cannot be read
# or a clock of the LPF matches no net.
import re

LPF = "constraints/fh_top.lpf"

frequencies = {}
with open(LPF) as lpf:
    for number, line in enumerate(lpf, 1):
        if not re.match(r"\s*FREQUENCY\b", line, re.I):
            continue
        found = re.match(r'\s*FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;', line, re.I)
        if not found:
            raise SystemExit("clocks: cannot read line %d of %s: %s" % (number, LPF, line.strip()))
        frequencies[found.group(1)] = float(found.group(2))
if not frequencies:
    raise SystemExit("clocks: %s has no FREQUENCY line" % LPF)

nets = set()
for name, net in ctx.nets:
    nets.add(str(name))

constrained = 0
for clock, mhz in sorted(frequencies.items()):
    names = [name for name in (clock, clock + "$TRELLIS_IO_IN", "$glbnet$" + clock, "$glbnet$" + clock + "$TRELLIS_IO_IN")
             if name in nets]
    if not names:
        raise SystemExit("clocks: no net carries the clock %s of %s" % (clock, LPF))
    for name in names:
        ctx.addClock(name, mhz)
        constrained += 1
print("clocks: %d nets constrained for the %d clocks of %s" % (constrained, len(frequencies), LPF))
