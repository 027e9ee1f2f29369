from dataclasses import dataclass, field

from . import frames, mutants
from .judge import LANE_MARK_BYTES
from .timing import s32

CLASS_LIMIT = 14
EXPECTED_LIMIT = 15
# one control fragment of the largest length with its 40 lane bytes
CONTROL_RESERVE = frames.MAX_PAYLOAD + LANE_MARK_BYTES
CLASSES = (True, False)


@dataclass
class Stored:
    link: int
    seq: int
    symbol_time: int
    arrival: int
    length: int
    frag_index: int
    frag_count: int
    late: bool
    early: bool
    control: bool = False
    other_count: int = 0


def saturated(count):
    if mutants.active("expected_unsaturated"):
        return count
    return min(count, EXPECTED_LIMIT)


# one list entry: both classes in arrival order, the expected counts taken
# from the first fragment stored and the lane bytes committed
@dataclass
class SymbolList:
    fragments: list = field(default_factory=list)
    committed: int = 0
    expected: dict = None

    def of_class(self, control):
        return [fragment for fragment in self.fragments if fragment.control == control]

    def stored(self, control):
        return len(self.of_class(control))

    def expected_with(self, fragment):
        if self.expected is not None and not mutants.active("expected_from_last"):
            return self.expected
        return {fragment.control: saturated(fragment.frag_count),
                not fragment.control: saturated(fragment.other_count)}

    def admits(self, fragment, budget):
        limit = CLASS_LIMIT + 1 if mutants.active("class_limit_edge") else CLASS_LIMIT
        if self.stored(fragment.control) >= limit:
            return False
        expected = self.expected_with(fragment)
        after = {control: self.stored(control) + (control == fragment.control) for control in CLASSES}
        short = [control for control in CLASSES if after[control] < expected[control]]
        marks = LANE_MARK_BYTES * len(short)
        if mutants.active("reserve_single"):
            marks = LANE_MARK_BYTES if short else 0
        if mutants.active("budget_reserve"):
            marks = 0
        reserve = 0
        if not fragment.control and True in short and not mutants.active("control_reserve_absent"):
            reserve = CONTROL_RESERVE
        if fragment.control and mutants.active("control_reserve_for_control"):
            reserve = CONTROL_RESERVE
        if mutants.active("budget_before"):
            return self.committed + marks + reserve <= budget
        return self.committed + fragment.length + LANE_MARK_BYTES + marks + reserve <= budget

    def add(self, fragment):
        self.expected = self.expected_with(fragment)
        self.fragments.append(fragment)
        self.committed += fragment.length + LANE_MARK_BYTES

    def ended_at(self, seq):
        # the class of fragment seq ends there, as after a failed next pointer
        cut = SymbolList(committed=self.committed, expected=self.expected)
        ended = next((fragment for fragment in self.fragments if fragment.seq == seq), None)
        behind = False
        for fragment in self.fragments:
            if ended is not None and fragment.control == ended.control and behind:
                continue
            behind = behind or fragment is ended
            cut.fragments.append(fragment)
        return cut


def fragment_flags(fragment):
    flags = (frames.FLAG_LATE if fragment.late else 0) | (frames.FLAG_EARLY if fragment.early else 0)
    if fragment.control and not mutants.active("control_flag_absent"):
        flags |= frames.FLAG_CONTROL
    return flags


def mark(link, symbol_time, due, control, sent, expected):
    flags = frames.FLAG_MISSING
    if control and not mutants.active("control_flag_absent"):
        flags |= frames.FLAG_CONTROL
    return frames.egress_header(flags, link, 0, symbol_time, 0, 0, sent, expected, due)


def class_mark(link, symbol_time, due, symbol_list, control):
    sent = symbol_list.of_class(control)
    expected = symbol_list.expected[control]
    short = len(sent) <= expected if mutants.active("missing_full") else len(sent) < expected
    if not short or mutants.active("missing_short"):
        return []
    if not sent and control and mutants.active("control_mark_absent"):
        return []
    count = expected
    if sent:
        count = sent[-1 if mutants.active("mark_count_last") else 0].frag_count
    index = len(sent)
    if mutants.active("missing_index"):
        index = count
    if mutants.active("mark_index_both"):
        index = len(symbol_list.fragments)
    return [mark(link, symbol_time, due, control, index, count)]


def lane_headers(link, symbol_time, due, symbol_list):
    if not symbol_list.fragments:
        if mutants.active("empty_mark_absent"):
            return []
        return [mark(link, symbol_time, due, mutants.active("empty_mark_control"), 0, 0)]
    order = (False, True) if mutants.active("class_order") else CLASSES
    headers = []
    for control in order:
        for fragment in symbol_list.of_class(control):
            headers.append(frames.egress_header(fragment_flags(fragment), link, fragment.length,
                                                symbol_time, fragment.seq, fragment.arrival,
                                                fragment.frag_index, fragment.frag_count, due))
    for control in CLASSES:
        headers += class_mark(link, symbol_time, due, symbol_list, control)
    return headers


def release_order(symbol_times, reference):
    if mutants.active("order_unsigned"):
        return sorted(symbol_times)
    return sorted(symbol_times, key=lambda value: s32(value - reference))
