#!/usr/bin/env python3
"""Turns the scenarios in tests/cases/*.py into the testbench's script files (tests/cases/*.hex).

Each scenario module defines build(case). The reference model in pfr_model.py applies the
specification to the scenario's pages and failures, and the expected outcomes are written after the
stimulus. Every line of a script is one 256-bit record for $readmemh.
"""

import importlib.util
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from pfr_model import (Engine, Page, Stripe, ppa_of, ppa_fields, bitmap_index,
                       KIND_NORMAL, KIND_STALE, ERR_STATUS)

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

REC_PAGE = 0x01
REC_FAIL = 0x02
REC_READ_ERROR = 0x03
REC_READ_SILENT = 0x04
REC_LATENCY = 0x05
REC_KNOB = 0x06
REC_RING = 0x07
REC_WAIT = 0x08
REC_RESET = 0x09
REC_EXPECT_BUFFER = 0x0A
REC_EXPECT_LPN = 0x0B
REC_EXPECT_REDIRECT = 0x0C
REC_EXPECT_PROGRAM = 0x0D
REC_EXPECT_REGISTER = 0x0E
REC_MARK = 0x0F
REC_READ_LATE = 0x10
REC_EXPECT_MOVE = 0x11
REC_END = 0xFF

KNOB_EGRESS_STALL = 1
KNOB_MAP_STALL = 2
KNOB_WRITE_GAP = 3
KNOB_READ_GAP = 4
KNOB_READ_LATENCY = 5
KNOB_HOLD_CHANNELS = 7
KNOB_MEASURE = 9
KNOB_SEED = 10
KNOB_PAGE_GAP = 11
KNOB_RELEASE_ON_STALL = 8
KNOB_WATCHDOG = 12
KNOB_RELEASE_ON_READ = 14
KNOB_PIN_AGE = 15
KNOB_MAP_ORDER = 16
KNOB_EXPECT_READS = 17
KNOB_STATUS_SPACING = 13

WAIT_CYCLES = 0
WAIT_QUIET = 1
WAIT_RING = 2
WAIT_STALL = 3

RING_BLOCKING = 0
RING_BACKGROUND = 1
RING_ON_FAIL = 2

SPARE_BASE_BLOCK = 1000


def window_depth():
    """The default WINDOW_DEPTH of pfr_top, which the scenarios follow."""
    source = ROOT / "rtl" / "pfr_top.sv"
    found = re.search(r"parameter\s+int\s+WINDOW_DEPTH\s*=\s*(\d+)", source.read_text())
    if found is None:
        sys.exit("make_cases.py: no default WINDOW_DEPTH in %s" % source)
    return int(found.group(1))


WINDOW_DEPTH = window_depth()


class Case:
    def __init__(self, name):
        self.name = name
        self.items = []
        self.stripes = []
        self.scripts = []
        self.fail_counts = {}
        self.read_error_set = set()
        self.read_silent_set = set()
        self.read_late = {}
        self.next_buffer = 0x0100
        self.next_lpn = 0x1000
        self.next_group = 0
        self.spares = {}
        self.bitmap = {}
        self.register_checks = []
        self.segment = 0
        self.segments = [[]]
        self.checked_dies = set()
        self.core_accesses = 0
        self.bitmap_overrides = {}
        self.status_error_expected = False
        self.allocations = 0
        self.cut_retirements = {}

    # setup

    def init_retire(self, dies, spares_per_die=8, blocks=(0,), used=()):
        """Ring writes of SPARE entries and BITMAP words, as software does before traffic."""
        for die in dies:
            for slot in range(8):
                valid = slot < spares_per_die and (die, slot) not in used
                entry = {"valid": valid, "used": False, "block": SPARE_BASE_BLOCK + slot, "retired": 0}
                self.spares[8 * die + slot] = entry
                value = (int(valid) << 27) | ((SPARE_BASE_BLOCK + slot) << 16)
                self.ring_write(0x2000 + 4 * (8 * die + slot), value)
            words = set()
            for block in blocks:
                words.add(bitmap_index(die, block)[0])
            for slot in range(8):
                words.add(bitmap_index(die, SPARE_BASE_BLOCK + slot)[0])
            for word in sorted(words):
                self.bitmap[word] = 0
                self.ring_write(0x1000 + 4 * word, 0)
            self.checked_dies.add(die)

    # stream

    def knob(self, knob, value):
        self.items.append(("knob", knob, value))

    def latency(self, channel, cycles):
        self.items.append(("latency", channel, cycles))

    def wait(self, kind, count=0):
        self.items.append(("wait", kind, count))

    def mark(self, number):
        self.items.append(("mark", number))

    def ring(self, opcode, address, data=0, expect=0, mask=0, error=False, either=False,
             mode=RING_BLOCKING, delay=0, node=0x50, overrun=False):
        self.items.append(("ring", opcode, address, data, expect, mask, error, either, mode, delay, node,
                           overrun))
        if node == 0x50 and address >= 0x0100:
            self.core_accesses += 1

    def ring_write(self, address, data, **options):
        self.ring(0x02, address, data, **options)

    def ring_read(self, address, expect=0, mask=0xFFFFFFFF, **options):
        self.ring(0x01, address, 0, expect, mask, **options)

    def reset(self, which, length=200, freeze_parity=False, freeze_read=False, programs=False,
              ring_busy=False, victims=0, control=16, first_status=False, after_failure=None,
              cut_retirement=None):
        """A reset of one domain. ``after_failure`` delays a core reset by that many cycles after the
        next failing status; ``cut_retirement`` (die, block) says that it lands between the spare entry
        write and the bitmap write of that block's retirement, which leaves the bit clear."""
        self.items.append(("reset", which, length, freeze_parity, freeze_read, programs, ring_busy,
                           victims, control, first_status, after_failure))
        if cut_retirement is not None:
            self.cut_retirements[self.segment] = cut_retirement
        if which == "core":
            self.status_error_expected = first_status
            self.segment += 1
            self.segments.append([])
            self.core_accesses = 1
        else:
            self.core_accesses += 1

    def access_parity(self, odd):
        """Pads with a CONTROL read so that the core accesses so far are odd or even."""
        if (self.core_accesses % 2 == 1) != odd:
            self.ring_read(0x0100, mask=0)

    def fail(self, ppa, count=1):
        self.fail_counts[ppa] = self.fail_counts.get(ppa, 0) + count

    def read_error(self, ppa):
        self.read_error_set.add(ppa)

    def read_silent(self, ppa):
        self.read_silent_set.add(ppa)

    def read_delay(self, ppa, cycles):
        self.read_late[ppa] = cycles

    def check_register(self, address, value, mask=0xFFFFFFFF, alternate=None):
        self.register_checks.append((address, value, mask, alternate))

    def buffer(self):
        self.next_buffer += 1
        return self.next_buffer

    def lpn(self):
        self.next_lpn += 1
        return self.next_lpn

    def group(self):
        tag = self.next_group
        self.next_group = (self.next_group + 1) % 64
        return tag

    def stripe(self, slot, die0, width, block, offset, lpns=None, lower=None, group_with=None,
               gap=0, pins=None, parity_lower=None, victim=False, emit=True, partners=None,
               redirect=None, tag=None, parity_tag=None, group_size=0, parity_group_size=None, phase=0):
        """A stripe of ``width`` data pages and its parity page, sent member after member."""
        stripe = Stripe(slot, die0, width, block, offset)
        lower_flag = (offset % 2 == 0) if lower is None else lower
        for member in range(width):
            die = (die0 + member) % 8
            page = Page(lpn=lpns[member] if lpns else self.lpn(), ppa=ppa_of(die, block, offset),
                        buffer=self.buffer(), member=member, width=width, slot=slot,
                        open=member == 0, close=member == width - 1, lower=lower_flag, stripe=stripe)
            if group_with is not None:
                partner = group_with.members[member]
            elif partners and member in partners:
                partner = partners[member]
            else:
                partner = None
            if partner is not None:
                page.group = partner.group
                page.group_size = 1
                partner.group_size = 1
            elif tag is not None:
                page.group = tag
                page.group_size = group_size
            else:
                page.group = self.group()
            if redirect is not None and member in redirect:
                page.pin_redirect = redirect[member]
            page.gap = gap if member == 0 else 0
            page.victim = victim
            page.phase = phase
            if pins and member in pins:
                page.pin_kind = pins[member]
            stripe.members.append(page)
            if emit:
                self.items.append(("page", page))
                self.segments[self.segment].append(page)
                self.allocations += 2 if page.close else 1
        parity_die = (die0 + width) % 8
        parity = Page(lpn=0, ppa=ppa_of(parity_die, block, offset), buffer=0, member=width, width=width,
                      slot=slot, parity=True, stripe=stripe,
                      lower=lower_flag if parity_lower is None else parity_lower, phase=phase)
        if group_with is not None and group_with.parity is not None:
            parity.group = group_with.parity.group
            parity.group_size = 1
            group_with.parity.group_size = 1
            group_with.members[-1].parity_group_size = 1
        elif parity_tag is not None:
            parity.group = parity_tag
            parity.group_size = group_size if parity_group_size is None else parity_group_size
        else:
            parity.group = self.group()
        parity.victim = victim
        stripe.parity = parity
        closing = stripe.members[-1]
        closing.parity_page = parity
        self.stripes.append(stripe)
        return stripe

    def emit_interleaved(self, stripes):
        """Sends the pages of several stripes alternately, one whole page at a time."""
        longest = max(len(s.members) for s in stripes)
        order = []
        for member in range(longest):
            for stripe in stripes:
                if member < len(stripe.members):
                    order.append(stripe.members[member])
        self.emit(order)

    def emit(self, pages):
        """Sends pages of stripes built with emit=False, in the given order."""
        for page in pages:
            self.items.append(("page", page))
            self.segments[self.segment].append(page)
            self.allocations += 2 if page.close else 1

    # model and output

    def allocation_order(self, pages):
        order = []
        for page in pages:
            order.append(page)
            if page.close:
                order.append(page.parity_page)
        return order

    def set_pairs(self, order):
        position = {}
        for index, page in enumerate(order):
            die, block, offset = ppa_fields(page.ppa)
            page.pair = 0
            page.pair_ppa = None
            if offset % 2 == 1:
                lower = position.get((die, block, offset - 1))
                if lower is not None and order[lower].lower and 0 < index - lower <= 192:
                    page.pair = index - lower
                    page.pair_ppa = order[lower].ppa
            position[(die, block, offset)] = index
        for page in order:
            if page.close:
                parity = page.parity_page
                page.parity_group = parity.group
                page.parity_group_size = parity.group_size
                page.parity_pair = parity.pair
                page.parity_lower = parity.lower

    def build_model(self):
        engines = []

        # the retire macros keep their contents through a core reset
        spares, bitmap = self.spares, self.bitmap
        for number, pages in enumerate(self.segments):
            live = [p for p in pages if not p.victim]
            for page in pages:
                if page.victim:
                    page.pair = 0
                    page.pair_ppa = None
            order = self.allocation_order(live)
            self.set_pairs(order)
            if number < len(self.segments) - 1:
                for page in order:
                    page.pre_reset = True
                early = Engine(spares, bitmap)
                early.fail_counts = dict(self.fail_counts)
                for page in order:
                    early.allocate(page)
                early.run()
                spares, bitmap = early.spares, early.bitmap
                if number in self.cut_retirements:
                    word, bit = bitmap_index(*self.cut_retirements[number])
                    bitmap[word] &= ~(1 << bit)
                continue
            engine = Engine(spares, bitmap)
            engine.fail_counts = dict(self.fail_counts)
            engine.read_errors = set(self.read_error_set)
            engine.read_silent = set(self.read_silent_set)
            for page in self.allocation_order(live):
                engine.allocate(page)
            engine.run()
            engine.apply_abandon()

            engines.append(engine)
        return engines[-1]

    def records(self):
        engine = self.build_model()
        lines = []

        def record(kind, value):
            lines.append((kind << 248) | value)

        for ppa, count in sorted(self.fail_counts.items()):
            record(REC_FAIL, ppa | (count << 32))
        for ppa in sorted(self.read_error_set):
            record(REC_READ_ERROR, ppa)
        for ppa in sorted(self.read_silent_set):
            record(REC_READ_SILENT, ppa)
        for ppa, cycles in sorted(self.read_late.items()):
            record(REC_READ_LATE, ppa | (cycles << 32))

        for position, item in enumerate(self.items):
            kind = item[0]
            if kind == "page":
                page = item[1]
                value = page.descriptor()
                value |= int(page.open) << 128
                value |= int(page.close) << 129
                value |= page.slot << 130
                value |= int(page.victim) << 132
                value |= int(page.victim and page.width == 1) << 133
                if page.pair_ppa is not None:
                    value |= page.pair_ppa << 136
                    value |= 1 << 168
                value |= page.gap << 176
                record(REC_PAGE, value)
            elif kind == "knob":
                record(REC_KNOB, item[1] | (item[2] << 32))
            elif kind == "latency":
                record(REC_LATENCY, item[1] | (item[2] << 32))
            elif kind == "wait":
                record(REC_WAIT, item[1] | (item[2] << 32))
            elif kind == "mark":
                record(REC_MARK, item[1])
            elif kind == "ring":
                _, opcode, address, data, expect, mask, error, either, mode, delay, node, overrun = item
                value = opcode | (address << 8) | (data << 24) | (expect << 56) | (mask << 88)
                value |= (int(error) << 120) | (int(either) << 121) | (int(overrun) << 122) | (mode << 124)
                value |= (delay << 128) | (node << 160)
                record(REC_RING, value)
            elif kind == "reset":
                (_, which, length, freeze_parity, freeze_read, programs, ring_busy, victims, control,
                 first_status, after_failure) = item
                if which == "core":
                    victims = 0
                    for later in self.items[position + 1:]:
                        if later[0] != "page" or not later[1].victim:
                            break
                        victims += 1
                value = int(which == "ring") | (int(freeze_parity) << 8) | (int(freeze_read) << 9)
                value |= (int(programs) << 10) | (int(ring_busy) << 11) | (int(first_status) << 12)
                value |= length << 32
                value |= (control << 64) | (victims << 96)
                if after_failure is not None:
                    value |= (1 << 13) | (after_failure << 112)
                record(REC_RESET, value)

        live = [p for p in engine.allocations if not p.parity]
        for page in self.segments[-1]:
            if page.victim:
                record(REC_EXPECT_BUFFER, page.buffer | (0b111 << 16))
        for pages in self.segments[:-1]:
            for page in pages:
                if not page.parity:
                    ppa = page.current_ppa if getattr(page, "reissued", False) else 0
                    record(REC_EXPECT_BUFFER, page.buffer | (0b111 << 16) | (ppa << 32))
        for page in live:
            for target in page.moves[:-1]:
                record(REC_EXPECT_MOVE, page.buffer | (target << 32))
        younger_lpn = {}
        for page in live:
            younger_lpn.setdefault(page.lpn, []).append(page)
        for page in live:
            if page.update is None:
                mask = 0b100
            elif page.pin_kind is not None:
                mask = 1 << page.pin_kind
            elif page.update == KIND_STALE:
                mask = 0b010
            else:
                racers = [p for p in younger_lpn[page.lpn] if p.serial > page.serial]
                mask = 0b011 if racers else 0b001
            ppa = page.ppa
            if getattr(page, "reissued", False):
                ppa = page.current_ppa if not page.rebuilt else ppa
            record(REC_EXPECT_BUFFER, page.buffer | (mask << 16) | (ppa << 32))

        for page, target in engine.rebuild_programs:
            value = target
            if page.parity:
                value |= page.ppa << 96
            else:
                value |= (1 << 32) | (page.buffer << 64)
            record(REC_EXPECT_PROGRAM, value)
            if not page.parity and page.redirect is not None:
                racers = [p for p in younger_lpn[page.lpn] if p.serial > page.serial]
                if page.pin_redirect is not None:
                    flags = 0b01 if page.pin_redirect else 0b00
                elif page.redirect_dropped:
                    flags = 0b00
                else:
                    flags = 0b10 if racers else 0b01
                record(REC_EXPECT_REDIRECT, page.lpn | (page.current_ppa << 32) | (flags << 64)
                       | (page.buffer << 80))

        final = {}
        for page in live:
            if page.update == KIND_NORMAL or page.redirect is not None:
                final[page.lpn] = page
        for lpn, page in sorted(final.items()):
            if page.redirect is not None:
                ppa = page.current_ppa
            elif getattr(page, "reissued", False):
                ppa = page.current_ppa
            else:
                ppa = page.ppa
            check = 0 if page.data_lost else 1
            record(REC_EXPECT_LPN, lpn | (ppa << 32) | (check << 64) | (page.buffer << 80))

        errors = engine.errors
        if self.status_error_expected:
            errors |= ERR_STATUS
        record(REC_EXPECT_REGISTER, 0x0104 | (errors << 32) | (0x7F << 64))
        record(REC_EXPECT_REGISTER, 0x0108 | (engine.abandoned << 32) | (0xFFFF << 64))
        record(REC_EXPECT_REGISTER, 0x010C | (engine.retired << 32) | (0xFFFF << 64))
        record(REC_EXPECT_REGISTER, 0x0114 | (engine.occupancy() << 32) | (0x1FF << 64))
        if len(self.segments) == 1:
            for word, value in sorted(engine.bitmap.items()):
                mask = MASK
                if word in self.bitmap_overrides:
                    value, mask = self.bitmap_overrides[word]
                record(REC_EXPECT_REGISTER, (0x1000 + 4 * word) | (value << 32) | (mask << 64))
            # entries that the walker took, and the next free entry of each die, which it must not
            for index, entry in sorted(engine.spares.items()):
                die_entries = [engine.spares[8 * (index // 8) + slot] for slot in range(8)]
                unused = [e for e in die_entries if e["valid"] and not e["used"]]
                if entry["used"] == self.spares[index]["used"] and (not unused or entry is not unused[0]):
                    continue
                value = (int(entry["valid"]) << 27) | (int(entry["used"]) << 26)
                value |= (entry["block"] << 16) | (entry["retired"] << 6)
                record(REC_EXPECT_REGISTER, (0x2000 + 4 * index) | (value << 32) | (0x0FFFFFC0 << 64))
        for address, value, mask, alternate in self.register_checks:
            value = address | (value << 32) | (mask << 64)
            if alternate is not None:
                value |= (alternate << 96) | (1 << 128)
            record(REC_EXPECT_REGISTER, value)
        record(REC_END, 0)
        return lines, engine


MASK = 0xFFFFFFFF


def load(path):
    spec = importlib.util.spec_from_file_location(path.stem, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main(names):
    paths = sorted(CASES.glob("*.py"))
    if names:
        paths = [p for p in paths if p.stem in names]
    for path in paths:
        case = Case(path.stem)
        load(path).build(case)
        lines, engine = case.records()
        target = CASES / (path.stem + ".hex")
        with open(target, "w") as handle:
            handle.write("// generated by model/make_cases.py from tests/cases/%s.py; do not edit\n" % path.stem)
            for line in lines:
                handle.write("%064x\n" % line)
        print("%s: %d records, %d allocations, errors 0x%02x, retired %d, abandoned %d, rebuilt %d"
              % (target.name, len(lines), len(engine.allocations), engine.errors, engine.retired,
                 engine.abandoned, len(engine.rebuild_programs)))


if __name__ == "__main__":
    main(sys.argv[1:])
