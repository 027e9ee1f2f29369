import unittest

from fhmodel import frames
from fhmodel.frames import decode_egress_header
from fhmodel.release import CLASS_LIMIT, Stored, SymbolList, lane_headers, release_order
from fhmodel.timing import u32

DATA, CONTROL = False, True


def stored(seq, index, count, late=False, early=False, control=DATA, other=0):
    return Stored(link=2, seq=seq, symbol_time=0x1000, arrival=0x900 + seq, length=1024,
                  frag_index=index, frag_count=count, late=late, early=early, control=control,
                  other_count=other)


def offer(symbol_list, fragments, budget=10694):
    # the fragments admitted, in arrival order
    taken = []
    for fragment in fragments:
        if symbol_list.admits(fragment, budget):
            symbol_list.add(fragment)
            taken.append(fragment.seq)
    return taken


def decoded(symbol_list):
    return [decode_egress_header(header) for header in lane_headers(2, 0x1000, 0x2000, symbol_list)]


def marks(headers):
    return [(header.flags, header.frag_index, header.frag_count) for header in headers
            if header.flags & frames.FLAG_MISSING]


MISSING_CONTROL = frames.FLAG_MISSING | frames.FLAG_CONTROL


def fill(budget):
    symbol_list = SymbolList()
    taken = 0
    while symbol_list.admits(stored(taken, taken, 11), budget):
        symbol_list.add(stored(taken, taken, 11))
        taken += 1
    return taken


def entry(*fragments):
    symbol_list = SymbolList()
    for fragment in fragments:
        symbol_list.add(fragment)
    return symbol_list


class LaneBudget(unittest.TestCase):
    def test_reference_budget(self):
        self.assertEqual(fill(10694), 10)

    def test_reserve_edge(self):
        self.assertEqual(fill(10 * 1064 + 40), 10)
        self.assertEqual(fill(10 * 1064 + 39), 9)


class MissingMarks(unittest.TestCase):
    def test_empty_list(self):
        headers = lane_headers(2, 0x1000, 0x2000, SymbolList())
        self.assertEqual(len(headers), 1)
        mark = decode_egress_header(headers[0])
        self.assertEqual((mark.flags, mark.link, mark.length, mark.seq, mark.arrival),
                         (frames.FLAG_MISSING, 2, 0, 0, 0))
        self.assertEqual((mark.frag_index, mark.frag_count, mark.deadline), (0, 0, 0x2000))

    def test_short_list(self):
        headers = lane_headers(2, 0x1000, 0x2000, entry(stored(7, 0, 3, late=True), stored(8, 1, 3)))
        self.assertEqual(len(headers), 3)
        first = decode_egress_header(headers[0])
        self.assertEqual((first.flags, first.seq, first.arrival), (frames.FLAG_LATE, 7, 0x907))
        mark = decode_egress_header(headers[2])
        self.assertEqual((mark.flags, mark.frag_index, mark.frag_count), (frames.FLAG_MISSING, 2, 3))

    def test_full_list(self):
        headers = lane_headers(2, 0x1000, 0x2000, entry(stored(7, 0, 2), stored(8, 1, 2, early=True)))
        self.assertEqual(len(headers), 2)
        self.assertEqual(decode_egress_header(headers[1]).flags, frames.FLAG_EARLY)


# nine 1,024-byte data fragments (count 10) and one control fragment (count 2)
NINE_DATA = [stored(seq, seq, 10, other=2) for seq in range(9)]
ONE_CONTROL = stored(20, 0, 2, control=CONTROL, other=10)


class LaneBudgetClasses(unittest.TestCase):
    def test_data_first(self):
        symbol_list = SymbolList()
        self.assertEqual(offer(symbol_list, NINE_DATA + [ONE_CONTROL]), list(range(8)) + [20])
        self.assertEqual(symbol_list.committed, 9576)
        headers = decoded(symbol_list)
        self.assertEqual(sum(40 + header.length for header in headers), 9656)
        self.assertEqual(marks(headers), [(MISSING_CONTROL, 1, 2), (frames.FLAG_MISSING, 8, 10)])

    def test_control_first(self):
        symbol_list = SymbolList()
        self.assertEqual(offer(symbol_list, [ONE_CONTROL] + NINE_DATA), [20] + list(range(7)))
        self.assertEqual(symbol_list.committed, 8512)
        self.assertEqual(marks(decoded(symbol_list)), [(MISSING_CONTROL, 1, 2), (frames.FLAG_MISSING, 7, 10)])

    def test_mark_reserve_per_class(self):
        # control first, then data against both marks and the control reserve
        edge = 8 * 1064 + 80 + 1480
        self.assertEqual(len(offer(SymbolList(), [ONE_CONTROL] + NINE_DATA, edge)), 8)
        self.assertEqual(len(offer(SymbolList(), [ONE_CONTROL] + NINE_DATA, edge - 1)), 7)

    def test_control_reserve(self):
        # data only, while the one expected control fragment is missing
        edge = 3 * 1064 + 80 + 1480
        data = [stored(seq, seq, 10, other=1) for seq in range(5)]
        self.assertEqual(len(offer(SymbolList(), data, edge)), 3)
        self.assertEqual(len(offer(SymbolList(), data, edge - 1)), 2)

    def test_control_keeps_no_reserve(self):
        # the second control fragment needs only its bytes and the data mark
        first = stored(1, 0, 2, control=CONTROL, other=1)
        data = stored(2, 0, 1, other=2)
        second = stored(3, 1, 2, control=CONTROL, other=1)
        edge = 2 * 1064 + 40 + 1480
        self.assertEqual(offer(SymbolList(), [first, data, second], edge), [1, 2, 3])
        self.assertEqual(offer(SymbolList(), [first, data, second], edge - 1), [1, 3])

    def test_saturated_link_never_meets_a_reserve(self):
        # 8,925 lane bytes a period: eight 1,024-byte data fragments and a
        # control fragment of 1,440 bytes, in either order
        data = [stored(seq, seq, 8, other=1) for seq in range(8)]
        control = Stored(2, 30, 0x1000, 0x930, 1440, 0, 1, False, False, CONTROL, 8)
        self.assertEqual(len(offer(SymbolList(), data + [control])), 9)
        self.assertEqual(len(offer(SymbolList(), [control] + data)), 9)

    def test_class_limit(self):
        control = [stored(seq, seq, 20, control=CONTROL) for seq in range(16)]
        data = stored(40, 0, 1)
        symbol_list = SymbolList()
        self.assertEqual(offer(symbol_list, control + [data], 0xFFFF), list(range(CLASS_LIMIT)) + [40])
        self.assertEqual(marks(decoded(symbol_list)), [(MISSING_CONTROL, 14, 20)])


class ClassMarks(unittest.TestCase):
    def test_lane_order(self):
        symbol_list = entry(stored(1, 0, 2, other=1), stored(2, 0, 1, control=CONTROL, other=2, late=True),
                            stored(3, 1, 2, other=1))
        headers = decoded(symbol_list)
        self.assertEqual([header.seq for header in headers], [2, 1, 3])
        self.assertEqual([header.flags for header in headers],
                         [frames.FLAG_CONTROL | frames.FLAG_LATE, 0, 0])

    def test_only_control_fragment_lost(self):
        headers = decoded(entry(stored(1, 0, 2, other=1), stored(2, 1, 2, other=1)))
        self.assertEqual(marks(headers), [(MISSING_CONTROL, 0, 1)])
        self.assertEqual((headers[2].length, headers[2].seq, headers[2].arrival), (0, 0, 0))

    def test_no_control_expected(self):
        headers = decoded(entry(stored(1, 0, 2), stored(2, 1, 2)))
        self.assertEqual([header.seq for header in headers], [1, 2])

    def test_control_only(self):
        headers = decoded(entry(stored(1, 0, 1, control=CONTROL)))
        self.assertEqual([(header.seq, header.flags) for header in headers], [(1, frames.FLAG_CONTROL)])

    def test_empty_list(self):
        self.assertEqual(marks(decoded(SymbolList())), [(frames.FLAG_MISSING, 0, 0)])

    def test_both_marks(self):
        headers = decoded(entry(stored(1, 0, 2, control=CONTROL, other=3), stored(2, 0, 3, other=2),
                                stored(3, 1, 3, other=2)))
        self.assertEqual(marks(headers), [(MISSING_CONTROL, 1, 2), (frames.FLAG_MISSING, 2, 3)])

    def test_count_of_first_fragment(self):
        # counts of later fragments are not compared with the entry's
        headers = decoded(entry(stored(1, 0, 3, control=CONTROL), stored(2, 1, 4, control=CONTROL)))
        self.assertEqual(marks(headers), [(MISSING_CONTROL, 2, 3)])

    def test_expected_from_the_entry(self):
        # the first fragment stored sets both expected counts, saturated at 15
        self.assertEqual(marks(decoded(entry(stored(1, 0, 1, other=20)))), [(MISSING_CONTROL, 0, 15)])
        self.assertEqual(marks(decoded(entry(stored(1, 0, 2, other=1), stored(2, 1, 2, other=0)))),
                         [(MISSING_CONTROL, 0, 1)])

    def test_next_pointer_ends_one_class(self):
        symbol_list = entry(stored(1, 0, 2, control=CONTROL, other=1), stored(2, 0, 1),
                            stored(3, 1, 2, control=CONTROL, other=1))
        headers = decoded(symbol_list.ended_at(1))
        self.assertEqual([header.seq for header in headers], [1, 2, 0])
        self.assertEqual(marks(headers), [(MISSING_CONTROL, 1, 2)])


class ReleaseOrder(unittest.TestCase):
    def test_across_wrap(self):
        first = 0xFFFFE000
        times = [u32(first + number * 3570) for number in range(5)]
        shuffled = [times[3], times[0], times[4], times[1], times[2]]
        self.assertEqual(release_order(shuffled, first), times)


if __name__ == "__main__":
    unittest.main()
