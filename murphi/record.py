import argparse
import os
import re
import subprocess
import sys

ASSERTION = re.compile(r"^Assertion failed: \S+: (.*)$")
INVARIANT = re.compile(r'^invariant "(.*)" failed$')
SUMMARY = re.compile(r"^\s*(\d+) states, (\d+) rules fired in (\d+)s\.$")
ERRORS = re.compile(r"^\s*(\d+) error\(s\) found\.$")
LIVENESS = re.compile(r'^\s*liveness property "(.*)" violated:$')
COVER_MISSED = re.compile(r'^\s*cover "(.*)" not hit$')
STEP = re.compile(r'^(Startstate|Rule) .* fired\.$')


SOURCES = {
    "model": "model",
    "size": "configuration",
    "bound": "acquisition bound",
    "specification": "specification reading",
    "bug": "planted bug",
}


def header(run):
    path = os.path.join("murphi", "variants", run + ".diff")
    if not os.path.exists(path):
        return "pass", "model"
    fields = {}
    with open(path) as variant:
        for line in variant:
            if line.startswith("---"):
                break
            key, _, value = line.partition(": ")
            if value:
                fields[key] = value.strip()
    if "expect" not in fields or fields.get("source") not in SOURCES:
        raise SystemExit(f"{path}: needs expect and source lines")
    return fields["expect"], fields["source"]


def parse(text):
    result = {"states": None, "rules": None, "seconds": None, "errors": None,
              "passed": False, "message": None, "steps": 0}
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if line.strip() == "No error found.":
            result["passed"] = True
            result["errors"] = 0
        match = ERRORS.match(line)
        if match:
            result["errors"] = int(match.group(1))
        match = SUMMARY.match(line)
        if match:
            result["states"], result["rules"], result["seconds"] = map(int, match.groups())
        if result["message"] is None:
            if line.startswith("The following is the error trace for the error:"):
                following = [l.strip() for l in lines[index + 1:index + 4] if l.strip()]
                message = following[0] if following else ""
                for pattern in (ASSERTION, INVARIANT):
                    match = pattern.match(message)
                    if match:
                        message = match.group(1)
                result["message"] = message
            match = LIVENESS.match(line)
            if match:
                result["message"] = match.group(1) + " (liveness)"
            match = COVER_MISSED.match(line)
            if match:
                result["message"] = match.group(1) + " (cover not hit)"
        if STEP.match(line):
            result["steps"] += 1
    return result


def judge(run, expected, status, result, limit):
    if status == 124:
        return f"{run} ran past the limit of {limit} s"
    if result["states"] is None or result["errors"] is None:
        return f"{run} left no summary (exit status {status})"
    if expected == "pass":
        if status != 0 or not result["passed"]:
            return f"{run} was expected to pass but found: {result['message']}"
        return None
    if status == 0 or result["errors"] < 1:
        return f"{run} was expected to fail on \"{expected}\" but passed"
    if result["message"] is None or expected not in result["message"]:
        return f"{run} failed on \"{result['message']}\" instead of \"{expected}\""
    return None


def tool_version(command):
    output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    return output.splitlines()[0].strip()


def model_commit():
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--", "murphi"], capture_output=True,
                             text=True, check=True).stdout.strip()
    return commit, " with uncommitted changes in murphi/" if changed else ""


def number(value):
    return "-" if value is None else f"{value:,}"


def states_of(rows, name):
    row = next((row for row in rows if row[0] == name), None)
    return number(row[3]["states"]) if row else "-"


def time_of(rows, name):
    row = next((row for row in rows if row[0] == name), None)
    return f"{row[4]:.0f}" if row else "-"


# from the first start to the last end, which the runs side by side share
def wall_clock(rows):
    return max(row[6] for row in rows) - min(row[5] for row in rows) if rows else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--cflags", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--jobs", type=int, required=True)
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()

    rows = []
    problems = []
    for run in arguments.runs:
        directory = os.path.join(arguments.build, run)
        expected, source = header(run)
        try:
            with open(os.path.join(directory, "status")) as file:
                status = int(file.read())
            with open(os.path.join(directory, "start")) as file:
                start = float(file.read())
            with open(os.path.join(directory, "end")) as file:
                end = float(file.read())
            with open(os.path.join(directory, "output.txt")) as file:
                result = parse(file.read())
        except (OSError, ValueError) as error:
            problems.append(f"{run}: {error}")
            continue
        problem = judge(run, expected, status, result, arguments.limit)
        if problem:
            problems.append(problem)
        rows.append((run, SOURCES[source], expected, result, end - start, start, end,
                     problem is None))

    commit, dirty = model_commit()
    rumur = tool_version(["rumur", "--version"])
    gcc = tool_version(["gcc", "--version"])
    with open(arguments.record, "w") as record:
        record.write(RECORD_HEAD.format(rumur=rumur, gcc=gcc, cflags=arguments.cflags,
                                        threads=arguments.threads, jobs=arguments.jobs,
                                        limit=arguments.limit, commit=commit, dirty=dirty,
                                        runs=len(rows),
                                        wall=f"{wall_clock(rows):.0f}"))
        record.write("| Run | Source | Expected | Result | States | Rules fired | Time (s) |\n")
        record.write("|---|---|---|---|---:|---:|---:|\n")
        for run, source, expected, result, wall, _, _, good in rows:
            wanted = "no error" if expected == "pass" else "fails"
            if result["passed"]:
                outcome = "no error"
            else:
                outcome = "fails" if good else "unexpected: " + str(result["message"])
            record.write(f"| {run} | {source} | {wanted} | {outcome} | {number(result['states'])} | "
                         f"{number(result['rules'])} | {wall:.1f} |\n")

        record.write(COUNTEREXAMPLE_HEAD)
        record.write("| Run | Source | Property that failed | Trace steps |\n")
        record.write("|---|---|---|---:|\n")
        for run, source, expected, result, wall, _, _, good in rows:
            if expected != "pass":
                record.write(f"| {run} | {source} | {result['message']} | {result['steps']} |\n")

        record.write(CUT_DOWN.format(
            sorter_states=states_of(rows, "sorter"), sorter_time=time_of(rows, "sorter"),
            late_states=states_of(rows, "sorter-late-insert"),
            late_time=time_of(rows, "sorter-late-insert")))
        record.write(RECOVERY_CUT_DOWN.format(
            recovery_states=states_of(rows, "recovery"), recovery_time=time_of(rows, "recovery"),
            abort_states=states_of(rows, "recovery-abort-word"),
            abort_time=time_of(rows, "recovery-abort-word"),
            two_states=states_of(rows, "recovery-two-descriptors"),
            two_time=time_of(rows, "recovery-two-descriptors")))
        record.write(RECORD_TAIL)
        if problems:
            record.write("\n## Failures of this run\n\n")
            record.write("This run did not pass. Each line names a run whose result differs "
                         "from its expectation.\n\n")
            for problem in problems:
                record.write(f"- {problem}\n")

    for problem in problems:
        print(f"model: {problem}", file=sys.stderr)
    if problems:
        sys.exit(1)
    print(f"model: {len(rows)} runs as expected, record in {arguments.record}")


RECORD_HEAD = """# Model runs

`make model` checked the four Murphi models, murphi/exchange.m,
murphi/sorter.m, murphi/usb.m and murphi/recovery.m, and the variants
patched from them in murphi/variants.

| Tool | Version |
|---|---|
| rumur | {rumur} |
| gcc (`{cflags}`) | {gcc} |

The models and variants are those of commit {commit}{dirty}. Each verifier
ran on {threads} threads, {jobs} runs side by side, under a limit of {limit} s
each, and the {runs} runs took {wall} s from the first start to the last end.
Runs side by side slow each other, and the host was shared with other jobs,
so the times only show the margin to the limit.

A run passes when its result matches the expectation in its patch, which
is either no error or a failure of the named property. The four models
themselves must find no error.

"""

COUNTEREXAMPLE_HEAD = """
## Counterexamples

A specification reading restores the specification as it stood before the
models were written, or drops a rule it states. A planted bug breaks a model
on purpose to show that a check can fail. The traces are kept in
build/murphi/<run>/output.txt.

"""

CUT_DOWN = """
## Cut-down of the sorter model

The first complete run of the sorter model found no error but took 531 s,
over the limit, and almost all of that time went into the liveness proof,
which rumur runs on one thread after the search. The model was cut down
without dropping a table, a stall or a check:

- Symbols are numbered from the first symbol whose takes have not begun,
  and the slot-indexed tables rotate with that origin. This removes the
  copies of every state that differ only in the absolute symbol number.
- A lane engine reads a descriptor and its next pointer in one two-cycle
  read, which the two separate tables allow.
- The descriptor no longer carries the fragment count, which only the list
  entry uses.
- The two liveness properties were merged into one.

| Sorter model | States | Time (s) |
|---|---:|---:|
| first run, symbols modulo 8, two liveness properties | 7,134,272 | 531 |
| symbols modulo 4, one liveness property | 3,567,136 | 235 |
| late-insertion variant at that step | 8,469,888 | 652 |
| descriptor and next pointer read together | 2,371,872 | 201 |
| symbols relative to the sequencer | 592,968 | 39 |
| late-insertion variant at that step | 1,493,652 | 113 |

The two-class list entry of the control fragments grew the model again. Its
first version chose a fragment's class and header counts when the link
offered it and counted every insertion's wait in cycles, and it passed 42
million states in 600 s on three threads without finishing. The class is
now chosen when the operation engine accepts the fragment and the counts
when it opens an entry, which are the first points that read them, the
counts take two combinations (own 1 and other 0, own 2 and other 1), the
wait is counted in operations together with a check that each operation
takes five cycles, and the sequencer does not request a symbol's takes
while an insertion that waited through the previous symbol's takes is still
waiting, because takes are at least 1,024 ticks apart. The late-insertion
variant with both classes searched 7.95 million states in 156 s, and its
liveness proof, at about 13,600 states a second, would have run past the
limit, so it was stopped and runs with data fragments only.

| Sorter model, two classes | States | Time (s) |
|---|---:|---:|
| class and counts at the offer, wait in cycles (stopped) | over 42,000,000 | over 600 |
| class and counts where read, without the wait check | 3,123,016 | 159 |
| late-insertion variant with both classes (stopped in liveness) | 7,950,000 | stopped |
| with the wait check (this run) | {sorter_states} | {sorter_time} |
| late-insertion variant with data only (this run) | {late_states} | {late_time} |
"""

RECOVERY_CUT_DOWN = """
## Cut-down of the recovery model

The first recovery model numbered every page and descriptor, gave each link
the judge's two places and a lane engine of its own, and let a fragment miss
its symbol's take. It passed 24.5 million states in 300 s on three threads
without finishing. Nothing it checks depends on which page or descriptor a
holder has, only on whether it has one, so pages and descriptors became
tokens that are counted, and the checks compare the counts. The cuts that
followed kept every term of the drain-end condition, the operation engine's
five stages and every hand-over between the link, the store and the sorter:

- a verdict and a request are choices of the clock rule instead of latches
  set between clocks; a fragment that the judge refuses for its own reasons
  is left out, because it holds nothing and is traced like a cut-off
  fragment; a fragment late for its symbol is left out, because its refused
  chain goes back like a lane budget refusal; the prefetch queue holds one
  page, and both arbiters serve the lower link first;
- each link has one judge place, one lane engine takes both links' lists in
  turn, and the egress state is fixed for a run;
- only link 1 sends an abort word, and a take's list entry is the only leak;
- st_done reaches the link with the page decision, and the lane engine's
  descriptor read is part of its hand-over state;
- the model itself has one descriptor and runs the liveness proof, and
  recovery-two-descriptors searches two descriptors without it;
- the abort word moved to recovery-abort-word, which searches it without
  the liveness proof, after each link's own copy of the cutoff, as the RTL
  has it, had doubled the model.

The pop became a two-cycle read, as the next-page table's macro reads,
after the variant without the allocator term had passed with pops of one
cycle. The rows above this run's were run on the working trees of commits
9a6c090 and 1f7efc6, one to five runs at once.

| Recovery model | States | Time (s) |
|---|---:|---:|
| numbered pages and descriptors (stopped) | over 24,500,000 | over 300 |
| pages and descriptors as tokens (stopped) | over 37,800,000 | over 300 |
| verdicts in the clock rule, one queue page (stopped) | over 14,300,000 | over 300 |
| one judge place, one lane engine, fixed egress | 11,910,056 | 224 |
| abort word on one link, one leak | 3,660,418 | 126 |
| st_done with the decision, read in the hand-over | 2,858,134 | 182 |
| two-cycle pop | 3,330,178 | 203 |
| one descriptor | 1,094,236 | 71 |
| links' copy of the cutoff | 1,802,982 | 101 |
| abort word moved out (this run) | {recovery_states} | {recovery_time} |
| recovery-abort-word, no liveness proof (this run) | {abort_states} | {abort_time} |
| recovery-two-descriptors, no liveness proof (this run) | {two_states} | {two_time} |
"""

RECORD_TAIL = """
## Decisions

The exchange model failed on the specification as first written: after a
carrier loss and return, a response to the request sent before the loss
still matched the latest sequence number and seeded the estimate
(exchange-open-across-loss). Leaving service now retires the open request.
The bound of acquire_count + 1 exchanges holds only when the one lost
exchange is the first after the return. With the loss anywhere the bound is
2 acquire_count, which exceeds sixteen for acquire_count above 8
(exchange-acquire-14-any-loss against exchange-acquire-8-any-loss).

The sorter pipeline needed three stalls that the specification did not
state: the release sequencer waits until every lane engine has finished its
previous list (sorter-take-to-busy-lane), a refused chain holds the
operation engine in its write cycle until the free port is empty
(sorter-refusal-without-stall), and lane engines take turns at the free
port and the descriptor FIFO. The released refusal must compare the
symbol with the sequencer's position, because the slot no longer holds a
taken symbol (sorter-released-from-slot), and the timing rule must hold at
the operation engine's acceptance, because a take outranks a waiting
insertion (sorter-timing-at-request). The wait of a lane engine for the
take's write cycle is not needed (sorter-lane-start-at-handover passes).

With control fragments each class keeps its own head, tail, stored count
and expected count in the list entry, and the model finds no error with
one list read per insertion. A single list that keeps the control tail
ahead of the data head needs the next pointer at the control tail after
the entry is decoded, and the operation then takes eight cycles instead of
five (sorter-control-tail-read). An insertion waits behind at most one
operation in flight, the takes of one symbol and one insertion of every
other link, and the model reaches that bound; with the lowest link served
first it does not hold (sorter-fixed-priority). For eight links this is
5 + 40 + 35 = 80 cycles, and a 1,440-byte fragment is inserted within
45 + 360 + 80 + 10 = 495 ticks of its arrival stamp, inside the 512-tick
bound. With eight-cycle operations the wait becomes 8 + 40 + 56 = 104
cycles and the insertion 519 ticks. A lane engine that marks only a class
it has started sends no mark when a symbol's only control fragment is lost
(sorter-missing-mark-rule).

The recovery model found no error with the custody condition of the
specification once four timing rules were added. Each link takes
recovery_cutoff through a register of its own and the store takes the links'
custody flags through a register, so the store evaluates the condition from
cycle D + 2: a fragment judged in cycle D is otherwise written during the
rebuild (recovery-decision-one-cycle-early). A list in the take's hand-over
register keeps the lane engine busy (recovery-handover-idle). The allocator
issues no pop in the decision cycle (recovery-pop-at-decision, two pages),
and its term covers every operation in flight in that cycle (recovery-no-
allocator-term). Dropping the link flag fails (recovery-no-link-custody),
and so does the first plan's condition, with the count falling at the
engine's accept and no engine term (recovery-count-at-accept-without-engine-
term). The count and the engine term cover the same window, so either alone
passes (recovery-no-custody-count, recovery-no-engine-term, recovery-count-
at-accept), as long as the sorter registers ins_written and chain_loaded
(recovery-early-strobe-without-engine-term fails), and the model asserts
that the count is zero whenever every other term holds. A cut-off fragment
holds up the decision while its descriptor is collected and traced, because
the engine term sees it: no drain ends in a cycle in which the engine
accepts one (recovery-cut-off-in-decision-cycle). A request during a rebuild
must be merged, since a second recovery would start with the cutoff already
high and emit no drain start record (recovery-second-recovery), and a link
cuts off by its copy of the cutoff, not by the request (recovery-cutoff-at-
request). The drain ends with every lane engine returning its lists unsent
(recovery-egress-stopped).

## Not checked

Time is abstract in both models. The sorter model counts the operations
ahead of an insertion and the cycles of each operation, but the word rate
of the store and the stamp and crossing delays of the 512-tick bound, the
drain time of a lane engine against the next take, and slot reuse under
HOLD_LIMIT rest on the arithmetic of the specification, not on these runs.
The models are small: one link in the exchange model; two links, two
slots, three descriptors, four chains and a lane budget of two fragments of
either class in the sorter model; and two links, three pages, one descriptor
(two in recovery-two-descriptors), one lane engine, a lane budget of one
fragment and fragments of one word (an abort word only in
recovery-abort-word) in the recovery model. Lane bytes, and so the mark and control
reserves and the class limit of 14, are not modeled; the reference model's
unit tests cover them. The late-insertion variant has data fragments only.
The recovery model leaves out the judge's own refusals, fragments late for
their symbol, quota, the page-recovery read, the slot audit, walk poison,
AIR_TIME_LOAD, resets, and a change of the egress state during a run. Its
drain time limit and rebuild end are events at any cycle, and the rebuild
and the descriptor refill take every page and descriptor at once.
Liveness is checked as "always eventually reachable", without fairness.
"""

if __name__ == "__main__":
    main()
