#!/usr/bin/env python3
"""Runs case files through the page-protocol reference model and checks
their expect lines. Exits 1 if any case fails or cannot be read."""

import argparse
import os
import sys
from functools import reduce

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pvr_model  # noqa: E402

ERROR_CODES = {
    "FRAME_EARLY": pvr_model.FRAME_EARLY,
    "FRAME_LATE": pvr_model.FRAME_LATE,
    "DESCRIPTOR_LAST": pvr_model.DESCRIPTOR_LAST,
    "RETRY_LIMIT": pvr_model.RETRY_LIMIT,
    "PARITY_LOST": pvr_model.PARITY_LOST,
    "UNEXPECTED_STATUS": pvr_model.UNEXPECTED_STATUS,
    "UNEXPECTED_READBACK": pvr_model.UNEXPECTED_READBACK,
    "READBACK_FRAME": pvr_model.READBACK_FRAME,
    "PUSH_DROPPED": pvr_model.PUSH_DROPPED,
    "BAD_SPARE": pvr_model.BAD_SPARE,
}


class CaseFailure(Exception):
    pass


def number(text):
    return int(text, 0)


def options(words):
    found = {}
    for word in words:
        key, _, value = word.partition("=")
        found[key] = value
    return found


def xor_pages(pages):
    return reduce(lambda a, b: [x ^ y for x, y in zip(a, b)], pages)


class Case:
    def __init__(self, path):
        self.path = path
        self.model = None
        self.data = {}
        self.handle_of = {}

    def check(self, condition, message):
        if not condition:
            raise CaseFailure(message)

    def run(self):
        with open(self.path) as source:
            lines = source.readlines()
        config = pvr_model.Config()
        for number_line, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            try:
                if words[0] == "config":
                    for key, value in options(words[1:]).items():
                        if not hasattr(config, key):
                            raise CaseFailure(f"unknown setting {key}")
                        setattr(config, key, number(value))
                    continue
                if self.model is None:
                    self.model = pvr_model.PvrModel(config)
                self.step(words)
            except CaseFailure as failure:
                raise CaseFailure(f"{self.path}:{number_line}: {failure}") from None
            except (ValueError, IndexError, KeyError) as fault:
                raise CaseFailure(f"{self.path}:{number_line}: cannot read '{line.strip()}' ({fault})") from None
        if self.model is None:
            raise CaseFailure(f"{self.path}: no steps")

    def step(self, words):
        model = self.model
        verb, args = words[0], words[1:]

        # firmware
        if verb == "enable":
            model.enable()
        elif verb == "free":
            model.push_free_block(number(args[0]), number(args[1]))
        elif verb == "parity_handle":
            model.push_parity_handle(number(args[0]))
        elif verb == "flush":
            model.flush()
        elif verb == "ack":
            model.ack_completion()
        elif verb == "restart":
            model.parity_restart(number(args[0]))
        elif verb == "hold_passes":
            model.hold_passes(True)
        elif verb == "run_passes":
            model.hold_passes(False)

        # host write stream
        elif verb in ("host", "host_waits"):
            channel, handle, row = number(args[0]), number(args[1]), number(args[2])
            beats = [number(b) for b in args[3].split(",")]
            extra = options(args[4:])
            last = number(extra["last"]) if "last" in extra else None
            tag = model.host_page(channel, handle, row, beats, last=last, late="late" in extra)
            if verb == "host_waits":
                self.check(tag is None, f"host page on channel {channel} was admitted as tag {tag}")
            else:
                self.check(tag is not None, f"host page on channel {channel} was not admitted")
                self.data[handle] = beats
                if "tag" in extra:
                    self.check(tag == number(extra["tag"]), f"host page got tag {tag}")

        # channels
        elif verb == "take":
            channel = number(args[0])
            cmd = model.take_command(channel)
            self.check(cmd is not None, f"no command on channel {channel}")
            self.handle_of[cmd.tag] = cmd.handle
            for key, value in options(args[1:]).items():
                seen = {"tag": cmd.tag, "kind": cmd.kind, "handle": cmd.handle, "row": cmd.row}[key]
                self.check(seen == number(value), f"command {key} is {seen:#x}, expected {value}")
        elif verb == "nocommand":
            cmd = model.command(number(args[0]))
            self.check(cmd is None, f"unexpected command {cmd}")
        elif verb == "status":
            model.status(number(args[0]), number(args[1]), args[2] == "fail")
        elif verb == "readback":
            tag = number(args[0])
            beats = list(self.data[self.handle_of[tag]])
            extra = options(args[1:])
            last = None
            if "flip" in extra:
                beats[0] ^= (1 << number(extra["flip"])) - 1
            if "early" in extra:
                last = number(extra["early"])
                beats = beats[:last + 1]
            model.readback(tag, beats, last=last)
        elif verb == "parity":
            stream = model.take_parity()
            self.check(stream is not None, "no parity stream")
            tag, beats = stream
            self.check(tag in self.handle_of, f"parity stream for tag {tag} before its command was taken")
            self.data[self.handle_of[tag]] = beats
            for key, value in options(args).items():
                self.check(key == "tag" and tag == number(value), f"parity stream tag is {tag}")
        elif verb == "noparity":
            self.check(model.take_parity() is None, "unexpected parity stream")

        elif verb == "expect":
            self.expect(args)
        else:
            raise CaseFailure(f"unknown step {verb}")

    def expect(self, args):
        model = self.model
        what, rest = args[0], args[1:]
        if what == "completion":
            record = model.read_completion()
            wanted = (number(rest[0]), number(rest[1]))
            self.check(record == wanted, f"completion record {record}, expected {wanted}")
        elif what == "nocompletion":
            self.check(model.read_completion() is None, f"completion {model.read_completion()}")
        elif what == "release":
            handles = [model.pop_release() for _ in rest]
            wanted = [number(h) for h in rest]
            self.check(handles == wanted, f"released {handles}, expected {wanted}")
        elif what == "norelease":
            handle = model.pop_release()
            self.check(handle is None, f"released {handle}")
        elif what == "error":
            entry = model.pop_error()
            self.check(entry is not None, f"no error, expected {rest[0]}")
            code, tag, channel, value, _ = entry
            self.check(code == ERROR_CODES[rest[0]], f"error code {code}, expected {rest[0]}")
            seen = {"tag": tag, "channel": channel, "value": value}
            for key, wanted in options(rest[1:]).items():
                self.check(seen[key] == number(wanted), f"error {key} is {seen[key]}, expected {wanted}")
        elif what == "noerror":
            entry = model.pop_error()
            self.check(entry is None, f"unexpected error {entry}")
        elif what == "parity":
            parity = number(rest[0])
            self.check(rest[1] == "=", "expect parity H = H1 H2 ...")
            members = [self.data[number(h)] for h in rest[2:]]
            wanted = xor_pages(members) if members else [0] * model.cfg.page_beats
            self.check(self.data.get(parity) == wanted,
                       f"parity under handle {parity} is not the XOR of handles {rest[2:]}")
        elif what == "row":
            seq, slot, channel, row = (number(x) for x in rest)
            seen = model.member_row(seq, slot)
            self.check(seen == (channel, row), f"member row ({seq}, {slot}) is {seen}")
        elif what == "bad":
            channel, block = number(rest[0]), number(rest[1])
            self.check(model.is_bad(channel, block), f"block {block} of channel {channel} not marked bad")
        elif what == "counter":
            seen = model.counters[rest[0]]
            self.check(seen == number(rest[1]), f"{rest[0]} is {seen}, expected {rest[1]}")
        else:
            raise CaseFailure(f"unknown expectation {what}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="+")
    cases = parser.parse_args().cases
    passed = failed = 0
    for path in cases:
        try:
            Case(path).run()
            passed += 1
            print(f"PASS {path}")
        except (CaseFailure, OSError, pvr_model.ProtocolError) as failure:
            failed += 1
            print(f"FAIL {failure}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
