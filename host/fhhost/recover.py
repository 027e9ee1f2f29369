from fhmodel.recovery import CAUSE_NAMES, END_CYCLE, REBUILD, SATURATED

from .common import EXIT_FAIL, EXIT_PASS, number, say
from .device import US
from .status import CUTOFFS, RECOVERY_STATES

TICK_PS = 20_000
POLL = 20 * US
# register accesses on top of the longest recovery
SLACK = 1000 * US


def microseconds(time_ps):
    return "%.1f us" % (time_ps / US)


def run(session, limit_us=None, poll_us=None):
    out = session.out
    device = session.device()
    table = session.table()
    poll = number(poll_us, "--poll-us", 1) * US if poll_us is not None else POLL
    names = ["RECOVERY_CONTROL", "RECOVERY_STATUS", "RECOVERY_COUNT", "RECOVERY_MARGIN", "HOLD_LIMIT"] + CUTOFFS
    before = device.read_names(names)
    state = before["RECOVERY_STATUS"] & 3
    if state != 0:
        say(out, "recover: failed: a recovery is running (state %s), a start would be merged"
            % RECOVERY_STATES[state])
        return EXIT_FAIL

    # a failed drain ends at HOLD_LIMIT + RECOVERY_MARGIN, a rebuild at most 3,073 ticks after that
    drain_limit = before["HOLD_LIMIT"] + (before["RECOVERY_MARGIN"] & 0xFFFF)
    if limit_us is not None:
        limit = number(limit_us, "--limit-us", 1) * US
    else:
        limit = (drain_limit + REBUILD + END_CYCLE) * TICK_PS + SLACK
    say(out, "recover: drain limit %d ticks, waiting up to %s" % (drain_limit, microseconds(limit)))

    started_before = before["RECOVERY_COUNT"] & SATURATED
    start = device.now()
    device.write(table["RECOVERY_CONTROL"], (before["RECOVERY_CONTROL"] & 1) | 2)

    # the count shows the start unless it saturated, and then a busy state does
    busy = False
    while True:
        values = device.read_names(["RECOVERY_STATUS", "RECOVERY_COUNT"])
        state = values["RECOVERY_STATUS"] & 3
        busy = busy or state != 0
        started = busy or values["RECOVERY_COUNT"] & SATURATED != started_before
        if started and state == 0:
            break
        if device.now() - start >= limit:
            say(out, "recover: failed: state %s %s after the start, the limit passed%s"
                % (RECOVERY_STATES[state], microseconds(device.now() - start),
                   "" if started else ", no recovery started"))
            return EXIT_FAIL
        device.wait(poll)
    idle = device.now() - start

    after = device.read_names(names + ["RECOVERY_RECLAIMED"])
    status = after["RECOVERY_STATUS"]
    cause = status >> 4 & 15
    count = after["RECOVERY_COUNT"]
    say(out, "recover: started, recoveries %d (were %d), requests merged %d"
        % (count & SATURATED, started_before, count >> 16))
    say(out, "recover: cause %d %s" % (cause, CAUSE_NAMES.get(cause, "unknown")))
    say(out, "recover: idle %s after the start" % microseconds(idle))
    for link, name in enumerate(CUTOFFS):
        say(out, "recover: cut off link %d %d fragments" % (link, (after[name] - before[name]) & SATURATED))
    if status >> 8 & 1:
        say(out, "recover: failed: the drain reached its limit of %d ticks, nothing was rebuilt and the leak is kept"
            % drain_limit)
        return EXIT_FAIL
    reclaimed = after["RECOVERY_RECLAIMED"]
    say(out, "recover: rebuilt, reclaimed pages %d descriptors %d" % (reclaimed & 0xFFF, reclaimed >> 16 & 0x1FF))
    return EXIT_PASS
