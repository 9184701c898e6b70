"""Transaction-level reference model of the PFR engine.

The model follows the interface specification without cycle timing. Statuses are applied in the
order in which programs are issued, and a failure is walked once every page of its group has its
status. Pages of a later phase have their statuses applied only after the earlier phases have
settled, rebuilds included, which stands for a scenario's timing where the order of failures
matters. Outcomes that the specification leaves to timing (a normal or a stale update when two pages
of one LPN race, a redirected update that a younger release may supersede) are given as a set of
allowed outcomes unless a case pins them. A redirected update is dropped for certain when a younger
page of its LPN was mapped in an earlier phase.
"""

MASK32 = 0xFFFFFFFF
DIES = 8
PAGE_BEATS = 512

KIND_NORMAL = 0
KIND_STALE = 1
KIND_REDIRECT = 2

ERR_ABANDONED = 1 << 0
ERR_NO_SPARE = 1 << 1
ERR_READ_TIMEOUT = 1 << 2
ERR_READ_ERROR = 1 << 3
ERR_UNRECOVERABLE = 1 << 4
ERR_STATUS = 1 << 5
ERR_FRAMING = 1 << 6


def ppa_of(die, block, offset):
    return (die << 18) | (block << 8) | offset


def ppa_fields(ppa):
    return (ppa >> 18) & 7, (ppa >> 8) & 0x3FF, ppa & 0xFF


def bitmap_index(die, block):
    bit = 1024 * die + block
    return bit // 32, bit % 32


def mix32(x):
    x &= MASK32
    x = (x * 0x85EBCA6B) & MASK32
    x ^= x >> 13
    x = (x * 0xC2B2AE35) & MASK32
    x ^= x >> 16
    return x


def beat_data(buffer, beat):
    """Beat data of a page held in DRAM buffer ``buffer``, as the testbench computes it."""
    value = 0
    for j in range(8):
        word = mix32((buffer << 16) ^ (beat << 3) ^ j ^ 0x9E3779B9)
        value |= word << (32 * j)
    return value


class Page:
    def __init__(self, **fields):
        self.lpn = 0
        self.ppa = 0
        self.buffer = 0
        self.member = 0
        self.width = 1
        self.group = 0
        self.group_size = 0
        self.pair = 0
        self.lower = False
        self.parity = False
        self.slot = 0
        self.open = False
        self.close = False
        self.stripe = None
        self.parity_group = 0
        self.parity_group_size = 0
        self.parity_pair = 0
        self.parity_lower = False
        self.pin_kind = None
        self.pin_redirect = None
        self.phase = 0
        self.__dict__.update(fields)
        self.age = None
        self.serial = None
        self.state = "waiting"
        self.current_ppa = self.ppa
        self.update = None
        self.redirect = None
        self.rebuilt = False
        self.data_lost = False
        self.own_failure = False
        self.pre_reset = False
        self.abandoned = False
        self.update_phase = None
        self.redirect_phase = None
        self.redirect_dropped = False
        self.released = False
        self.moves = []

    @property
    def die(self):
        return ppa_fields(self.current_ppa)[0]

    def descriptor(self):
        value = self.lpn & MASK32
        value |= (self.ppa & MASK32) << 32
        value |= (self.buffer & 0xFFFF) << 64
        value |= (self.member & 7) << 80
        value |= (self.width & 7) << 84
        value |= (self.group & 0x3F) << 88
        value |= (self.group_size & 3) << 94
        value |= (self.pair & 0xFF) << 96
        value |= int(self.lower) << 104
        value |= (self.parity_group & 0x3F) << 105
        value |= (self.parity_group_size & 3) << 111
        value |= (self.parity_pair & 0xFF) << 113
        value |= int(self.parity_lower) << 121
        return value


class Stripe:
    def __init__(self, slot, die0, width, block, offset):
        self.slot = slot
        self.die0 = die0
        self.width = width
        self.block = block
        self.offset = offset
        self.members = []
        self.parity = None

    def pages(self):
        return self.members + ([self.parity] if self.parity else [])


class Engine:
    """Applies the specification's rules to a list of allocations and a failure script."""

    def __init__(self, spares, bitmap):
        self.spares = {i: dict(entry) for i, entry in spares.items()}
        self.bitmap = dict(bitmap)
        self.errors = 0
        self.retired = 0
        self.abandoned = 0
        self.allocations = []
        self.relocations = {}
        self.record_ages = {}
        self.overflow = None
        self.fail_counts = {}
        self.read_errors = set()
        self.read_silent = set()
        self.rebuild_programs = []
        self.unknown_bitmap = set()
        self.unknown_spares = set()
        self.phase = 0

    # allocation

    def allocate(self, page):
        page.age = len(self.allocations) % 512
        page.serial = len(self.allocations)
        page.state = "programming"
        self.allocations.append(page)

    def lower_page(self, page):
        if page.pair == 0 or page.pair > 192:
            return None
        index = page.serial - page.pair
        if index < 0:
            return None
        return self.allocations[index]

    def pairing_page(self, lower):
        for page in self.allocations[lower.serial + 1:]:
            if self.lower_page(page) is lower:
                return page
        return None

    def group_of(self, page):
        if page.rebuilt:
            return [page]
        return [p for p in self.allocations
                if p.group == page.group and abs(p.serial - page.serial) < 64
                and ppa_fields(p.ppa)[:2] == ppa_fields(page.ppa)[:2] and not p.rebuilt]

    def head(self):
        for page in self.allocations:
            if page.state not in ("free", "released"):
                return page.serial
        return len(self.allocations)

    # relocation records, keyed by the original address

    def age_records(self):
        head = self.head()
        for ppa in [k for k, first in self.record_ages.items() if first + 64 <= head]:
            del self.relocations[ppa]
            del self.record_ages[ppa]
        if self.overflow is not None and self.overflow + 64 <= head:
            self.overflow = None

    def relocate(self, page, target):
        first = page.stripe.members[0].serial if page.stripe and page.stripe.members else page.serial
        self.age_records()
        page.current_ppa = target
        page.moves.append(target)
        if page.ppa in self.relocations or len(self.relocations) < 16:
            self.relocations[page.ppa] = target
            self.record_ages[page.ppa] = first
        elif self.overflow is None or first > self.overflow:
            self.overflow = first

    def read_address(self, page):
        return self.relocations.get(page.ppa, page.ppa)

    # statuses

    def run(self):
        walks = []
        for phase in sorted(set(p.phase for p in self.allocations)):
            self.phase = phase
            queue = [p for p in self.allocations if p.phase == phase]
            self.settle(queue, walks)
            self.run_rebuilds([], walks)

    # the walker waits until every page of the group has its status, which a page of a later phase
    # has not, and later failures wait behind it
    def settle(self, queue, walks):
        while queue or walks:
            if queue:
                self.apply_status(queue.pop(0), queue, walks)
            elif all(p.phase <= self.phase for p in walks[0]):
                self.walk(walks.pop(0), queue, walks)
            else:
                return

    def program_fails(self, ppa):
        left = self.fail_counts.get(ppa, 0)
        if left:
            self.fail_counts[ppa] = left - 1
            return True
        return False

    def apply_status(self, page, queue, walks):
        if page.state in ("free", "lost"):
            return
        if page.state == "failed":
            if self.program_fails(page.current_ppa):
                page.own_failure = True
            return
        if self.program_fails(page.current_ppa):
            page.own_failure = True
            if page.state == "rebuild_programming":
                page.state = "failed"
                walks.append([page])
                return
            group = self.group_of(page)
            for p in group:
                if p.state in ("programming", "passed"):
                    p.state = "failed"
            page.state = "failed"
            if group not in walks:
                walks.append(group)
            return
        if page.state == "rebuild_programming":
            page.state = "passed_rebuilt"
            self.finish_rebuilt(page)
            return
        page.state = "passed"
        group = self.group_of(page)
        if all(p.state == "passed" for p in group):
            for p in group:
                self.release(p)

    def release(self, page):
        if not page.parity:
            if page.pin_kind is not None:
                page.update = page.pin_kind
            else:
                page.update = KIND_NORMAL
            page.update_phase = self.phase
        self.settle_release(page)

    # a pairing page that has already left the table by another path (an abandoned rebuild, or no
    # spare) frees the page at once, so the outcome does not hang on which of the two comes first
    def settle_release(self, page):
        partner = self.pairing_page(page) if page.lower else None
        pending = partner is None or (not partner.released and partner.state != "free")
        if page.lower and pending:
            page.state = "exposed"
        else:
            page.state = "released"
        page.released = True
        self.end_exposure(page)

    def end_exposure(self, page):
        lower = self.lower_page(page)
        if lower is not None and lower.state == "exposed":
            lower.state = "free"

    def finish_rebuilt(self, page):
        if not page.parity:
            page.redirect = (page.lpn, page.current_ppa)
            page.redirect_phase = self.phase
            page.redirect_dropped = any(self.mapped_before(p) for p in self.allocations[page.serial + 1:]
                                        if p.lpn == page.lpn and not p.parity)
        self.settle_release(page)

    # a younger mapping of an earlier phase has passed the compare and still holds its window entry,
    # because the rebuilt page keeps the head at or before its own age until its update is compared
    def mapped_before(self, page):
        if page.update == KIND_NORMAL and page.update_phase < self.phase:
            return True
        return page.redirect is not None and not page.redirect_dropped and page.redirect_phase < self.phase

    # recovery walker

    def take_spare(self, die, block):
        word, bit = bitmap_index(die, block)
        if word not in self.bitmap:
            raise ValueError(f"bitmap word {word} (die {die}, block {block}) is retired into before software "
                             "writes it, and its content is undefined")
        value = self.bitmap[word]
        was_set = (value >> bit) & 1
        self.bitmap[word] = value | (1 << bit)
        if not was_set:
            self.retired += 1
        if was_set:
            for slot in range(8):
                entry = self.spares[8 * die + slot]
                if entry["valid"] and entry["used"] and entry["retired"] == block:
                    return entry["block"]
            return None
        for slot in range(8):
            entry = self.spares[8 * die + slot]
            if entry["valid"] and not entry["used"]:
                entry["used"] = True
                entry["retired"] = block
                return entry["block"]
        return None

    # the failed program disturbed each lower page whether or not a spare block is found, so a held
    # lower page fails its own group in both cases, and an exposed one is freed when there is no spare
    def disturb(self, group, walks, spare):
        for page in group:
            lower = self.lower_page(page)
            if lower is None:
                continue
            if lower.state in ("programming", "passed"):
                lower.own_failure = True
                lower_group = self.group_of(lower)
                for p in lower_group:
                    if p.state in ("programming", "passed"):
                        p.state = "failed"
                if lower_group not in walks:
                    walks.append(lower_group)
            elif lower.state == "exposed" and spare is None:
                lower.state = "free"
                lower.data_lost = True
            elif lower.state == "exposed":
                lower.state = "lost"
                lower.rebuild_done = False

    def walk(self, group, queue, walks):
        die, block, _ = ppa_fields(group[0].current_ppa)
        spare = self.take_spare(die, block)
        if spare is None:
            self.errors |= ERR_NO_SPARE
            for page in group:
                if page.parity or page.rebuilt:
                    page.state = "free"
                    page.data_lost = True
                elif page.state == "failed":
                    page.update = KIND_STALE
                    page.state = "free"

                    # its own failed program, or a failed pairing page that disturbed it, leaves no good copy
                    page.data_lost = page.own_failure or any(self.lower_page(p) is page for p in group)
            self.disturb(group, walks, None)
            return
        for page in group:
            if page.parity or page.rebuilt or page.state != "failed":
                continue
            _, _, offset = ppa_fields(page.current_ppa)
            self.relocate(page, ppa_of(die, spare, offset))
            page.reissued = True
            page.own_failure = False
            page.state = "programming"
            queue.append(page)
        self.disturb(group, walks, spare)
        for page in group:
            if (page.parity or page.rebuilt) and page.state == "failed":
                page.state = "lost"
                page.rebuild_done = False

    # a rebuild waits while a failed group that is not yet walked disturbs one of its stripe-mates,
    # because that page may already be lost
    def rebuild_waits(self, page, walks):
        others = [p for p in page.stripe.pages() if p is not page]
        for group in walks:
            for failed in group:
                if self.lower_page(failed) in others:
                    return True
        return False

    def run_rebuilds(self, queue, walks):
        while True:
            lost = [p for p in self.allocations if p.state == "lost" and not getattr(p, "rebuild_done", False)
                    and not self.rebuild_waits(p, walks)]
            if not lost:
                return
            page = lost[0]
            page.rebuild_done = True
            others = [p for p in page.stripe.pages() if p is not page]
            self.age_records()

            # a move without a record may belong to any older stripe, so every stripe up to 64
            # allocations past the overflow age counts
            first = page.stripe.members[0].serial
            near_overflow = self.overflow is not None and first - self.overflow < 64
            if near_overflow or any(p.state == "lost" or p.data_lost for p in others):
                self.errors |= ERR_UNRECOVERABLE
                self.abandon(page)
                for p in others:
                    if p.state == "lost":
                        self.abandon(p)
                continue
            addresses = [self.read_address(p) for p in others]
            if any(a in self.read_errors for a in addresses):
                self.errors |= ERR_READ_ERROR
                self.abandon(page)
                continue
            if any(a in self.read_silent for a in addresses):
                self.errors |= ERR_READ_TIMEOUT
                self.abandon(page)
                continue
            # the rebuild retires the page's block again, and takes the first entry that records it
            die, block, offset = ppa_fields(page.current_ppa)
            spare = self.take_spare(die, block)
            if spare is None:
                self.errors |= ERR_NO_SPARE
                self.abandon(page)
                continue
            self.relocate(page, ppa_of(die, spare, offset))
            page.rebuilt = True
            page.state = "rebuild_programming"
            page.reads = addresses
            self.rebuild_programs.append((page, page.current_ppa))
            queue.append(page)
            self.settle(queue, walks)

    def abandon(self, page):
        page.state = "free"
        page.data_lost = True
        page.rebuild_done = True
        self.end_exposure(page)

    # full-table rule

    def apply_abandon(self):
        for page in self.allocations:
            if page.state == "exposed" and page.lower and self.pairing_page(page) is None:
                tail = len(self.allocations) - page.serial
                if tail >= 248:
                    page.state = "free"
                    page.abandoned = True
                    self.abandoned += 1
                    self.errors |= ERR_ABANDONED

    # outcomes

    def occupancy(self):
        return len(self.allocations) - self.head()
