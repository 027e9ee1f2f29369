import re

from . import registermap
from .fakedevice import READ, WRITE
from .helpers import ToolCase, number, register_writes, words_sent


def value_after(name, output):
    # "NAME 0xVALUE" on the register's own line
    match = re.search(r"^\s*%s\s+(0x[0-9a-fA-F_]+)" % re.escape(name), output, re.M)
    return number(match.group(1)) if match else None


class RegisterRead(ToolCase):
    def test_read_by_name_sends_the_read_frame(self):
        device = self.device()
        device.write_register("DEADLINE_OFFSET", 5_123)
        code, output = self.run_tool(["reg", "read", "DEADLINE_OFFSET"], device)
        self.assertExit(code, 0, output)
        self.assertEqual(value_after("DEADLINE_OFFSET", output), 5_123, output)
        self.assertEqual(words_sent(device), [0xA502, registermap.address("DEADLINE_OFFSET")])

    def test_read_by_address_prints_the_name(self):
        device = self.device()
        device.write_register("WINDOW_LATE", 0x1234_5678)
        code, output = self.run_tool(["reg", "read", "0x01C"], device)
        self.assertExit(code, 0, output)
        self.assertEqual(value_after("WINDOW_LATE", output), 0x1234_5678, output)
        self.assertEqual(words_sent(device), [0xA502, 0x01C])

    def test_read_by_decimal_address(self):
        device = self.device()
        device.write_register("HOLD_LIMIT", 9_999)
        code, output = self.run_tool(["reg", "read", str(0x20)], device)
        self.assertExit(code, 0, output)
        self.assertEqual(value_after("HOLD_LIMIT", output), 9_999, output)

    def test_array_register_by_name(self):
        device = self.device()
        device.write_register("LINK_COUNT[3][4]", 77_001)
        device.write_register("LINK_COUNT[4][3]", 5)
        code, output = self.run_tool(["reg", "read", "LINK_COUNT[3][4]"], device)
        self.assertExit(code, 0, output)
        self.assertEqual(value_after(r"LINK_COUNT[3][4]", output), 77_001, output)
        self.assertEqual(words_sent(device), [0xA502, 0x100 + 64 * 3 + 4 * 4])

    def test_several_registers_in_one_command(self):
        device = self.device()
        device.write_register("WINDOW_EARLY", 3_001)
        device.write_register("COUNT[8]", 42)
        code, output = self.run_tool(["reg", "read", "WINDOW_EARLY", "COUNT[8]"], device)
        self.assertExit(code, 0, output)
        self.assertEqual(value_after("WINDOW_EARLY", output), 3_001, output)
        self.assertEqual(value_after("COUNT[8]", output), 42, output)

    def test_reply_word_order(self):
        device = self.device()
        device.write_register("AIR_TIME_LOAD", 0xDEAD_BEEF)
        code, output = self.run_tool(["reg", "read", "AIR_TIME_LOAD"], device)
        self.assertExit(code, 0, output)
        self.assertEqual(value_after("AIR_TIME_LOAD", output), 0xDEAD_BEEF, output)

    def test_address_outside_the_map(self):
        device = self.device()
        code, output = self.run_tool(["reg", "read", "0x0DC"], device)
        self.assertExit(code, 0, output)
        self.assertRegex(output, r"(?m)^0x0DC 0x00000000$")
        self.assertEqual(words_sent(device), [0xA502, 0x0DC])

    def test_write_only_register_is_not_read(self):
        device = self.device()
        code, output = self.run_tool(["reg", "read", "ECC_INJECT"], device)
        self.assertExit(code, 2, output)
        self.assertEqual(words_sent(device), [])

    def test_transport_closed_once_with_the_exit_code(self):
        device = self.device()
        code, output = self.run_tool(["reg", "read", "ID"], device)
        self.assertExit(code, 0, output)
        self.assertEqual((device.closed, device.close_count), (0, 1))

    def test_transcript(self):
        device = self.device()
        path = self.path("transcript.txt")
        code, output = self.run_tool(["--transcript", path, "reg", "read", "ID"], device)
        self.assertExit(code, 0, output)
        with open(path) as handle:
            text = handle.read().lower()
        self.assertRegex(text, r"exchange at \d+ ps until \d+ ps for \d+ words sent (0x)?a502 (0x)?0+\b")
        self.assertRegex(text, r"received at \d+ ps \d+ words (0x)?5a02\b")
        self.assertRegex(text, r"close at \d+ ps code 0")

    def test_unknown_name_is_a_command_line_error(self):
        device = self.device()
        code, output = self.run_tool(["reg", "read", "WINDOW_MIDDLE"], device)
        self.assertExit(code, 2, output)
        self.assertEqual(device.log, [])


class FieldDecode(ToolCase):
    def field_value(self, output, field):
        match = re.search(r"\b%s\b\W{0,3}(0x[0-9a-fA-F]+|\d+)" % field, output)
        self.assertIsNotNone(match, "field %s not shown:\n%s" % (field, output))
        return number(match.group(1))

    def test_estimator_fields(self):
        device = self.device()
        device.write_register("ESTIMATOR", 0x0000_5A37)
        code, output = self.run_tool(["reg", "read", "ESTIMATOR"], device)
        self.assertExit(code, 0, output)
        self.assertEqual(self.field_value(output, "gain"), 0x37)
        self.assertEqual(self.field_value(output, "acquire_count"), 10)
        self.assertEqual(self.field_value(output, "loss_count"), 5)

    def test_mdio_command_fields(self):
        device = self.device()
        device.write_register("MDIO_COMMAND", 1 << 26 | 13 << 21 | 17 << 16 | 0xBEEF)
        code, output = self.run_tool(["reg", "read", "MDIO_COMMAND"], device)
        self.assertExit(code, 0, output)
        self.assertEqual(self.field_value(output, r"\w*data"), 0xBEEF)
        self.assertEqual(self.field_value(output, "read"), 1)
        self.assertEqual(self.field_value(output, "phy"), 13)
        self.assertEqual(self.field_value(output, "register"), 17)

    def test_status_flags(self):
        device = self.device()
        device.egress_running = True
        device.offset_valid = True
        code, output = self.run_tool(["reg", "read", "STATUS"], device)
        self.assertExit(code, 0, output)
        self.assertEqual(value_after("STATUS", output), 1 | 1 << 4 | 1 << 24 | 1 << 25, output)
        self.assertEqual(self.field_value(output, "egress_running"), 1)
        self.assertEqual(self.field_value(output, "startup_busy"), 0)
        self.assertEqual(self.field_value(output, "startup_failed"), 0)
        self.assertEqual(self.field_value(output, "offset_valid"), 1)


class RegisterWrite(ToolCase):
    def test_write_by_name(self):
        device = self.device()
        code, output = self.run_tool(["reg", "write", "WINDOW_LATE", "120"], device)
        self.assertExit(code, 0, output)
        self.assertEqual(device.read_register("WINDOW_LATE"), 120)
        self.assertEqual(words_sent(device)[:4], [0xA501, 0x01C, 0x0000, 0x0078])
        self.assertRegex(output, r"(?m)^WINDOW_LATE written 0x0*78$")

    def test_write_by_address_with_hex_value(self):
        device = self.device()
        code, output = self.run_tool(["reg", "write", "0x028", "0x89ABCDEF"], device)
        self.assertExit(code, 0, output)
        self.assertEqual(device.read_register("SYMBOL_ORIGIN"), 0x89AB_CDEF)
        self.assertEqual(words_sent(device)[:4], [0xA501, 0x028, 0x89AB, 0xCDEF])

    def test_write_changes_only_its_register(self):
        device = self.device()
        code, output = self.run_tool(["reg", "write", "AIR_TIME_LOAD", "65536"], device)
        self.assertExit(code, 0, output)
        self.assertEqual(register_writes(device, "AIR_TIME_LOAD"), [65536])
        self.assertEqual(len([command for command in device.log if command.kind == WRITE]), 1)
        self.assertEqual(device.read_register("DEADLINE_OFFSET"), 5_700)

    def test_read_only_register_refused_before_sending(self):
        for name in ("ID", "TRACE_RING_WRITE", "LINK_COUNT[2][5]", "0x008", "0x0DC"):
            with self.subTest(name=name):
                device = self.device()
                code, output = self.run_tool(["reg", "write", name, "5"], device)
                self.assertExit(code, 2, output)
                self.assertEqual(words_sent(device), [], output)
                self.assertNotIn(WRITE, [command.kind for command in device.log])

    def test_missing_value_is_a_command_line_error(self):
        device = self.device()
        code, output = self.run_tool(["reg", "write", "WINDOW_LATE"], device)
        self.assertExit(code, 2, output)
        self.assertEqual(words_sent(device), [])


class RegisterTransportFailures(ToolCase):
    def test_read_without_reply_is_exit_3_after_the_limit(self):
        device = self.device()
        device.unanswered = lambda command: command.kind == READ
        start = device.now_ps()
        code, output = self.run_tool(["reg", "read", "WINDOW_EARLY"], device)
        self.assertExit(code, 3, output)
        waited = device.now_ps() - start
        self.assertGreaterEqual(waited, 1_000_000_000, "gave up before 1 ms")
        self.assertLess(waited, 5_000_000_000, "waited far past 1 ms")
        self.assertRegex(output, r"WINDOW_EARLY|0x0*18\b", "the access is not named")
        self.assertEqual((device.closed, device.close_count), (3, 1))

    def test_wrong_first_reply_word_is_exit_3(self):
        device = self.device()
        original = device._queue

        def corrupt(reply, moment, dropped=()):
            if reply and reply[0] == 0x5A02:
                reply = [0x5A05] + reply[1:]
            original(reply, moment, dropped)

        device._queue = corrupt
        code, output = self.run_tool(["reg", "read", "WINDOW_EARLY"], device)
        self.assertExit(code, 3, output)
