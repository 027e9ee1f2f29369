import argparse
import re
import shlex
import sys

from . import bringup, capture, decode, phy, recover, regcommand, regtable, status, tracecheck
from .common import EXIT_FAIL, EXIT_PASS, EXIT_TRANSPORT, EXIT_USAGE, UsageError, say
from .device import Device
from .transport import Transcript, TransportError, open_transport

USAGE = """usage: fh-host [--transport sim:DIR | ft600[:INDEX]] [--transcript FILE] COMMAND ...
  reg read NAME|ADDRESS ...
  reg write NAME|ADDRESS VALUE
  status [--state FILE]
  phy read LINK REGISTER | phy read --address A REGISTER
  phy write LINK REGISTER VALUE | phy write --address A REGISTER VALUE
  phy scan
  bringup BOARD
  recover [--limit-us T] [--poll-us T]
  trace capture OUT [--until-quiet] [--duration-us T] [--limit-us T] [--request N]
  trace decode CAPTURE [--format csv|jsonl] [--out FILE]
  trace check CAPTURE [--stamps FILE] [--verdicts FILE]
  run SCRIPT [--set NAME=VALUE ...]"""
DEFAULT_TRANSPORT = "ft600:0"
NAME = re.compile(r"\$\{([A-Za-z_][A-Za-z0-9_]*)\}")


class Parser(argparse.ArgumentParser):
    def __init__(self, prog):
        super().__init__(prog=prog, add_help=False, allow_abbrev=False)

    def error(self, message):
        raise UsageError("%s: %s" % (self.prog, message))


class Session:
    def __init__(self, out, transport=None, transport_text=None, transcript_path=None):
        self.out = out
        self.given = transport
        self.transport_text = transport_text or DEFAULT_TRANSPORT
        self.transcript_path = transcript_path
        self.transcript = None
        self.transport = None
        self._device = None
        self._table = None
        self.transport_failed = False

    def table(self):
        if self._table is None:
            try:
                self._table = regtable.load()
            except ImportError as error:
                raise UsageError("the register table fhhost.registers is missing: %s" % error) from None
        return self._table

    def device(self):
        if self._device is None:
            table = self.table()
            if self.given is not None:
                transport = self.given
            else:
                try:
                    transport = open_transport(self.transport_text)
                except ValueError as error:
                    raise UsageError(str(error)) from None
            self.transport = transport
            if self.transcript_path:
                try:
                    self.transcript = open(self.transcript_path, "w", encoding="utf-8")
                except OSError as error:
                    raise UsageError("transcript %s cannot be written: %s" % (self.transcript_path, error)) from None
                transport = Transcript(transport, self.transcript)
                self.transport = transport
            self._device = Device(transport, table)
        return self._device

    def finish(self, code):
        try:
            if self.transport is not None:
                self.transport.close(code)
        except TransportError as error:
            say(self.out, "fh-host: transport failure at close: %s" % error)
            code = EXIT_TRANSPORT
        finally:
            if self.transcript is not None:
                self.transcript.close()
        return code


def split_options(argv):
    options = {"transport": None, "transcript": None}
    words = list(argv)
    while words and words[0].startswith("--"):
        word = words.pop(0)
        name, _, value = word[2:].partition("=")
        if name not in options:
            raise UsageError("unknown option %s" % word)
        if not _:
            if not words:
                raise UsageError("%s needs a value" % word)
            value = words.pop(0)
        options[name] = value
    return options, words


def execute(session, words, script=False):
    if not words:
        raise UsageError("no command given")
    command, arguments = words[0], words[1:]
    if command in ("-h", "--help", "help"):
        say(session.out, USAGE)
        return EXIT_PASS
    if command == "reg":
        if arguments[:1] == ["read"] and len(arguments) > 1:
            return regcommand.read(session, arguments[1:])
        if arguments[:1] == ["write"] and len(arguments) == 3:
            return regcommand.write(session, arguments[1], arguments[2])
        raise UsageError("reg takes read NAME|ADDRESS ... or write NAME|ADDRESS VALUE")
    if command == "status":
        parser = Parser("status")
        parser.add_argument("--state")
        options = parser.parse_args(arguments)
        return status.run(session, options.state)
    if command == "phy":
        if arguments[:1] == ["read"]:
            return phy.read(session, arguments[1:])
        if arguments[:1] == ["write"]:
            return phy.write(session, arguments[1:])
        if arguments == ["scan"]:
            return phy.scan(session)
        raise UsageError("phy takes read, write or scan")
    if command == "bringup":
        if len(arguments) != 1:
            raise UsageError("bringup takes one board file")
        return bringup.run(session, arguments[0])
    if command == "recover":
        parser = Parser("recover")
        parser.add_argument("--limit-us")
        parser.add_argument("--poll-us")
        options = parser.parse_args(arguments)
        return recover.run(session, options.limit_us, options.poll_us)
    if command == "trace":
        return trace_command(session, arguments)
    if command == "run":
        if script:
            raise UsageError("run cannot be used inside a script")
        parser = Parser("run")
        parser.add_argument("script")
        parser.add_argument("--set", action="append", default=[])
        options = parser.parse_args(arguments)
        return run_script(session, options.script, options.set)
    raise UsageError("unknown command %s" % command)


def trace_command(session, arguments):
    if not arguments:
        raise UsageError("trace takes capture, decode or check")
    action, rest = arguments[0], arguments[1:]
    if action == "capture":
        parser = Parser("trace capture")
        parser.add_argument("out")
        parser.add_argument("--until-quiet", action="store_true")
        parser.add_argument("--duration-us")
        parser.add_argument("--limit-us")
        parser.add_argument("--request")
        options = parser.parse_args(rest)
        return capture.run(session, options.out, options.until_quiet, options.duration_us, options.limit_us,
                           options.request)
    if action == "decode":
        parser = Parser("trace decode")
        parser.add_argument("capture")
        parser.add_argument("--format", default="csv")
        parser.add_argument("--out")
        options = parser.parse_args(rest)
        return decode.run(session, options.capture, options.format, options.out)
    if action == "check":
        parser = Parser("trace check")
        parser.add_argument("capture")
        parser.add_argument("--stamps")
        parser.add_argument("--verdicts")
        options = parser.parse_args(rest)
        return tracecheck.run(session, options.capture, options.stamps, options.verdicts)
    raise UsageError("trace takes capture, decode or check")


def guarded(session, words, script=False):
    try:
        return execute(session, words, script)
    except UsageError as error:
        say(session.out, "fh-host: %s" % error)
        return EXIT_USAGE
    except TransportError as error:
        say(session.out, "fh-host: transport failure: %s" % error)
        session.transport_failed = True
        return EXIT_TRANSPORT


def substitute(text, values, number):
    def replace(match):
        if match.group(1) not in values:
            raise UsageError("script line %d: ${%s} is not set" % (number, match.group(1)))
        return values[match.group(1)]
    return NAME.sub(replace, text)


def run_script(session, path, settings):
    values = {}
    for setting in settings:
        name, equals, value = setting.partition("=")
        if not equals or not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
            raise UsageError("--set takes NAME=VALUE, not %s" % setting)
        values[name] = value
    try:
        with open(path, encoding="utf-8") as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise UsageError("script %s cannot be read: %s" % (path, error)) from None
    commands = 0
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        must_fail = text.startswith("!")
        if must_fail:
            text = text[1:].strip()
        text = substitute(text, values, number)
        try:
            words = shlex.split(text)
        except ValueError as error:
            raise UsageError("script line %d does not parse: %s" % (number, error)) from None
        say(session.out, "run line %d: %s%s" % (number, "! " if must_fail else "", " ".join(words)))
        code = guarded(session, words, script=True)
        commands += 1
        if code == EXIT_TRANSPORT:
            say(session.out, "run stopped at line %d: transport failure" % number)
            return code
        if must_fail and code == EXIT_PASS:
            say(session.out, "run stopped at line %d: the command passed, the line expects a failure" % number)
            return EXIT_FAIL
        if not must_fail and code != EXIT_PASS:
            say(session.out, "run stopped at line %d: exit code %d" % (number, code))
            return code
        if must_fail:
            say(session.out, "run line %d failed as expected with exit code %d" % (number, code))
    say(session.out, "run passed %d commands" % commands)
    return EXIT_PASS


def main(argv=None, transport=None, out=None):
    out = out if out is not None else sys.stdout
    argv = list(sys.argv[1:] if argv is None else argv)
    try:
        options, words = split_options(argv)
    except UsageError as error:
        say(out, "fh-host: %s" % error)
        return EXIT_USAGE
    session = Session(out, transport, options["transport"], options["transcript"])
    code = EXIT_FAIL
    try:
        code = guarded(session, words)
    finally:
        code = session.finish(code)
    return code
