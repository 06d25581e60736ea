"""Reference model of the Monohull-PVR page protocol at transaction level.

Each call is one transfer at the ports or one register access, and the block's
own work (passes, parity pages, completions, parked relocations, spare checks)
runs to completion after every call. A page is a list of 64-bit beats, so tests
can use short pages by setting page_beats.
"""

from collections import deque
from dataclasses import dataclass, field

FRAME_EARLY = 1
FRAME_LATE = 2
DESCRIPTOR_LAST = 3
RETRY_LIMIT = 4
PARITY_LOST = 5
UNEXPECTED_STATUS = 6
UNEXPECTED_READBACK = 7
READBACK_FRAME = 8
PUSH_DROPPED = 10
BAD_SPARE = 11

KIND_DATA = 0
KIND_PARITY = 1


@dataclass
class Config:
    channels: int = 8
    entries: int = 32
    accumulators: int = 3
    data_slots: int = 7
    sequence_numbers: int = 32
    reissue_depth: int = 4
    pool_depth: int = 4
    free_depth: int = 4
    completion_depth: int = 32
    release_depth: int = 32
    error_depth: int = 16
    page_beats: int = 512
    pages_per_block: int = 64
    retry_limit: int = 3
    read_threshold: int = 64
    parity_channel: int = 0
    parity_rotate: bool = False


@dataclass
class Command:
    channel: int
    tag: int
    kind: int
    handle: int
    row: int


@dataclass
class Page:
    tag: int
    kind: int
    handle: int
    channel: int
    row: int
    seq: int
    slot: int = -1
    state: str = "new"
    retry: int = 0
    tried: int = 0
    waits_pass: bool = False
    beats: int = 0
    removal: int = 0


@dataclass
class Stripe:
    seq: int
    acc: int
    state: str = "open"
    used: int = 0
    members: list = field(default_factory=list)
    parity: int = -1


@dataclass
class Allocator:
    free: deque = field(default_factory=deque)
    spare: int = -1
    current: int = -1
    next_page: int = 0


class ProtocolError(Exception):
    pass


class PvrModel:
    def __init__(self, config=None):
        self.cfg = config or Config()
        cfg = self.cfg
        self.enabled = False
        self.pass_hold = False
        self.pages = {}
        self.stripes = {}
        self.acc_value = [self._zero() for _ in range(cfg.accumulators)]
        self.acc_owner = [None] * cfg.accumulators
        self.open_seq = None
        self.next_seq = 0
        self.busy_seq = set()
        self.closed = deque()
        self.new_slot = [None] * cfg.channels
        self.reissue = [deque() for _ in range(cfg.channels)]
        self.issued = [set() for _ in range(cfg.channels)]
        self.parked = deque()
        self.passes = deque()
        self.pool = deque()
        self.completions = deque()
        self.release = deque()
        self.errors = deque()
        self.error_overflow = False
        self.alloc = [Allocator() for _ in range(cfg.channels)]
        self.bad = set()
        self.member_table = {}
        self.buffer = {}
        self.stream = None
        self.counters = {"pages_verified": 0, "relocations": 0, "read_fails": 0,
                         "stripes_completed": 0}
        self._settle()

    # Registers

    def enable(self):
        self.enabled = True
        self._settle()

    def flush(self):
        if self.open_seq is not None:
            members = [t for t in self.stripes[self.open_seq].members if t is not None]
            if any(self.pages[t].state != "removing" for t in members):
                self._close(self.open_seq)
        self._settle()

    def push_free_block(self, channel, block):
        free = self.alloc[channel].free
        if len(free) >= self.cfg.free_depth:
            self._error(PUSH_DROPPED, 0, channel, block)
        else:
            free.append(block)
        self._settle()

    def push_parity_handle(self, handle):
        if len(self.pool) >= self.cfg.pool_depth:
            self._error(PUSH_DROPPED, 0, 0, handle)
        else:
            self.pool.append(handle)
        self._settle()

    def read_completion(self):
        return self.completions[0] if self.completions else None

    def ack_completion(self):
        if self.completions:
            seq, _ = self.completions.popleft()
            self.busy_seq.discard(seq)
            for slot in range(self.cfg.data_slots + 1):
                self.member_table.pop((seq, slot), None)
        self._settle()

    def pop_release(self):
        handle = self.release.popleft() if self.release else None
        self._settle()
        return handle

    def pop_error(self):
        if not self.errors:
            return None
        return self.errors.popleft()

    def parity_restart(self, tag):
        page = self.pages.get(tag)
        if page is None or page.state != "lost":
            return
        page.channel = (page.channel + 1) % self.cfg.channels
        page.retry = 0
        page.tried = 0
        self._relocate(page)
        self._settle()

    def is_bad(self, channel, block):
        return (channel, block) in self.bad

    def write_map(self, channel, block, bad):
        if bad:
            self.bad.add((channel, block))
        else:
            self.bad.discard((channel, block))

    def member_row(self, seq, slot):
        return self.member_table.get((seq, slot))

    def hold_passes(self, hold):
        """Hold passes back, as a host page or a read-check burst in progress
        does, so that other requests can meet a queued pass."""
        self.pass_hold = hold
        self._settle()

    # Host write stream

    def host_page(self, channel, handle, row, beats, last=None, late=False):
        """One descriptor and its data beats. Returns the tag, or None while
        admission waits (nothing is taken then)."""
        cfg = self.cfg
        if not self._admission_ready(channel):
            return None
        if last is None:
            last = cfg.page_beats - 1
        tag = min(t for t in range(cfg.entries) if t not in self.pages)
        seq = self.open_seq
        page = Page(tag, KIND_DATA, handle, channel, row, seq)
        self.pages[tag] = page
        self.buffer[handle] = list(beats)
        self._take_slot(page, seq)
        taken = beats[:last + 1] if last < cfg.page_beats - 1 else beats
        self._xor_into(self.stripes[seq].acc, taken)
        if last < cfg.page_beats - 1:
            page.state = "removing"
            page.beats = last + 1
            page.removal = FRAME_EARLY
            self.passes.append((tag, seq))
        else:
            if late:
                self._error(FRAME_LATE, tag, channel, handle)
            self.new_slot[channel] = tag
        if self.stripes[seq].used == cfg.data_slots:
            self._close(seq)
        self._settle()
        return tag

    def descriptor_with_last(self, channel, handle):
        self._error(DESCRIPTOR_LAST, 0, channel, handle)

    # Channel ports

    def command(self, channel):
        tag = self._next_command(channel)
        if tag is None:
            return None
        page = self.pages[tag]
        return Command(channel, tag, page.kind, page.handle, page.row)

    def take_command(self, channel):
        cmd = self.command(channel)
        if cmd is None:
            return None
        if self.reissue[channel] and self.reissue[channel][0] == cmd.tag:
            self.reissue[channel].popleft()
        else:
            self.new_slot[channel] = None
        self.pages[cmd.tag].state = "issued"
        self.issued[channel].add(cmd.tag)
        self._settle()
        return cmd

    def status(self, channel, tag, fail):
        page = self.pages.get(tag)
        if page is None or page.state != "issued" or tag not in self.issued[channel]:
            self._error(UNEXPECTED_STATUS, tag, channel, 0)
            return
        self.issued[channel].discard(tag)
        if fail:
            self._fail(page)
        else:
            page.state = "readback"
        self._settle()

    def readback(self, tag, beats, last=None):
        cfg = self.cfg
        page = self.pages.get(tag)
        if page is None or page.state != "readback":
            self._error(UNEXPECTED_READBACK, tag, 0, 0)
            return
        if last is None:
            last = cfg.page_beats - 1
        framed = last == cfg.page_beats - 1 and len(beats) == cfg.page_beats
        if not framed:
            self._error(READBACK_FRAME, tag, page.channel, 0)
        reference = self.buffer[page.handle]
        flipped = sum(bin(a ^ b).count("1") for a, b in zip(beats, reference))
        if last < cfg.page_beats - 1 or flipped > cfg.read_threshold:
            self.counters["read_fails"] += 1
            self._fail(page)
        else:
            page.state = "verified"
            self.counters["pages_verified"] += 1
        self._settle()

    def take_parity(self):
        """The parity stream, once its command has been taken: (tag, beats)."""
        if self.stream is None:
            return None
        seq = self.stream
        stripe = self.stripes[seq]
        parity = self.pages[stripe.parity]
        beats = list(self.acc_value[stripe.acc])
        self.buffer[parity.handle] = beats
        self.acc_value[stripe.acc] = self._zero()
        self.acc_owner[stripe.acc] = None
        stripe.acc = None
        stripe.state = "parity"
        self.stream = None
        self._settle()
        return parity.tag, beats

    # Pages and stripes

    def _zero(self):
        return [0] * self.cfg.page_beats

    def _xor_into(self, acc, beats):
        value = self.acc_value[acc]
        for i, beat in enumerate(beats):
            value[i] ^= beat

    def _error(self, code, tag, channel, value):
        if len(self.errors) >= self.cfg.error_depth:
            self.error_overflow = True
            return
        self.errors.append((code, tag, channel, value, self.error_overflow))
        self.error_overflow = False

    def _admission_ready(self, channel):
        return (self.enabled and self.open_seq is not None
                and len(self.pages) < self.cfg.entries
                and self.new_slot[channel] is None and not self.passes)

    def _take_slot(self, page, seq):
        stripe = self.stripes[seq]
        page.seq = seq
        page.slot = stripe.used
        stripe.members.append(page.tag)
        stripe.used += 1
        self.member_table[(seq, page.slot)] = (page.channel, page.row)

    def _open(self):
        if self.open_seq is not None or self.next_seq in self.busy_seq:
            return
        for acc, owner in enumerate(self.acc_owner):
            if owner is None:
                seq = self.next_seq
                self.acc_owner[acc] = seq
                self.stripes[seq] = Stripe(seq, acc)
                self.busy_seq.add(seq)
                self.open_seq = seq
                self.next_seq = (seq + 1) % self.cfg.sequence_numbers
                return

    def _close(self, seq):
        self.stripes[seq].state = "closed"
        self.closed.append(seq)
        if self.open_seq == seq:
            self.open_seq = None

    def _next_command(self, channel):
        queue = self.reissue[channel]
        if queue and not self.pages[queue[0]].waits_pass:
            return queue[0]
        return self.new_slot[channel]

    # Relocation

    def _mark_bad(self, channel, row):
        block = (row >> 6) & 0x7FF
        self.bad.add((channel, block))
        alloc = self.alloc[channel]
        if alloc.current == block:
            alloc.current = -1
        if alloc.spare == block:
            alloc.spare = -1

    def _has_location(self, channel):
        alloc = self.alloc[channel]
        has_page = alloc.current >= 0 and alloc.next_page < self.cfg.pages_per_block
        return has_page or alloc.spare >= 0

    def _take_location(self, channel):
        alloc = self.alloc[channel]
        if alloc.current < 0 or alloc.next_page >= self.cfg.pages_per_block:
            alloc.current = alloc.spare
            alloc.spare = -1
            alloc.next_page = 0
        row = (alloc.current << 6) | alloc.next_page
        alloc.next_page += 1
        return row

    def _fail(self, page):
        cfg = self.cfg
        self._mark_bad(page.channel, page.row)
        if page.kind == KIND_DATA:
            if page.retry >= cfg.retry_limit:
                page.state = "removing"
                page.beats = cfg.page_beats
                page.removal = RETRY_LIMIT
                self.passes.append((page.tag, page.seq))
                return
            page.retry += 1
        elif page.retry < cfg.retry_limit:
            page.retry += 1
        else:
            page.tried += 1
            if page.tried == cfg.channels:
                page.state = "lost"
                self._error(PARITY_LOST, page.tag, page.channel, page.handle)
                return
            page.channel = (page.channel + 1) % cfg.channels
            page.retry = 0
        self._relocate(page)

    def _relocate(self, page):
        channel = page.channel
        queue_full = len(self.reissue[channel]) >= self.cfg.reissue_depth
        if queue_full or not self._has_location(channel):
            page.state = "pending"
            if page.tag not in self.parked:
                self.parked.append(page.tag)
            return
        page.row = self._take_location(channel)
        self.counters["relocations"] += 1
        if page.kind == KIND_PARITY:
            self.member_table[(page.seq, self.cfg.data_slots)] = (channel, page.row)
        elif self.open_seq is not None and self.open_seq != page.seq:
            source = page.seq
            self.stripes[source].members[page.slot] = None
            self._take_slot(page, self.open_seq)
            page.waits_pass = True
            page.beats = self.cfg.page_beats
            self.passes.append((page.tag, source))
            if self.stripes[page.seq].used == self.cfg.data_slots:
                self._close(page.seq)
        else:
            self.member_table[(page.seq, page.slot)] = (channel, page.row)
        self.reissue[channel].append(page.tag)
        page.state = "queued"

    # Own work, run to completion after every call

    def _settle(self):
        progress = True
        while progress:
            progress = (self._check_spares() or self._relocate_parked()
                        or self._run_pass() or self._parity_page()
                        or self._start_stream() or self._complete()
                        or self._open_once())

    def _open_once(self):
        before = self.open_seq
        self._open()
        return self.open_seq != before

    def _check_spares(self):
        for channel, alloc in enumerate(self.alloc):
            if alloc.spare < 0 and alloc.free:
                block = alloc.free.popleft()
                if (channel, block) in self.bad:
                    self._error(BAD_SPARE, 0, channel, block)
                else:
                    alloc.spare = block
                if alloc.current < 0 and alloc.spare >= 0:
                    alloc.current = alloc.spare
                    alloc.spare = -1
                    alloc.next_page = 0
                return True
        return False

    def _relocate_parked(self):
        for tag in list(self.parked):
            page = self.pages[tag]
            channel = page.channel
            if (len(self.reissue[channel]) < self.cfg.reissue_depth
                    and self._has_location(channel)):
                self.parked.remove(tag)
                self._relocate(page)
                return True
        return False

    def _run_pass(self):
        if not self.passes or self.pass_hold:
            return False
        tag, source = self.passes.popleft()
        page = self.pages[tag]
        beats = self.buffer[page.handle][:page.beats]
        source_stripe = self.stripes[source]
        if source_stripe.acc is None:
            raise ProtocolError(f"pass of tag {tag} out of stripe {source} without accumulator")
        self._xor_into(source_stripe.acc, beats)
        if page.state == "removing":
            source_stripe.members[page.slot] = None
            del self.pages[tag]
            self._error(page.removal, tag, page.channel, page.handle)
        else:
            target = self.stripes[page.seq]
            if target.acc is None:
                raise ProtocolError(f"pass of tag {tag} into stripe {page.seq} without accumulator")
            self._xor_into(target.acc, beats)
            page.waits_pass = False
        return True

    def _drainable(self, seq):
        stripe = self.stripes[seq]
        for tag in stripe.members:
            if tag is not None and self.pages[tag].state != "verified":
                return False
        for tag, source in self.passes:
            if source == seq or self.pages[tag].seq == seq:
                return False
        return not any(s.state == "draining" for s in self.stripes.values())

    def _parity_page(self):
        cfg = self.cfg
        if not self.closed or not self.pool or len(self.pages) >= cfg.entries:
            return False
        seq = self.closed[0]
        channel = (seq % cfg.channels) if cfg.parity_rotate else cfg.parity_channel
        if self.new_slot[channel] is not None or not self._has_location(channel):
            return False
        if not self._drainable(seq):
            return False
        self.closed.popleft()
        tag = min(t for t in range(cfg.entries) if t not in self.pages)
        row = self._take_location(channel)
        page = Page(tag, KIND_PARITY, self.pool.popleft(), channel, row, seq)
        self.pages[tag] = page
        self.member_table[(seq, cfg.data_slots)] = (channel, row)
        stripe = self.stripes[seq]
        stripe.state = "draining"
        stripe.parity = tag
        self.new_slot[channel] = tag
        return True

    def _start_stream(self):
        if self.stream is not None:
            return False
        for seq, stripe in self.stripes.items():
            if stripe.state == "draining" and self.pages[stripe.parity].state != "new":
                self.stream = seq
                return True
        return False

    def _complete(self):
        cfg = self.cfg
        for seq, stripe in list(self.stripes.items()):
            if stripe.state != "parity" or self.pages[stripe.parity].state != "verified":
                continue
            members = [t for t in stripe.members if t is not None]
            if len(self.release) + len(members) + 1 > cfg.release_depth:
                continue
            if len(self.completions) >= cfg.completion_depth:
                continue
            mask = 0
            for tag in members:
                mask |= 1 << self.pages[tag].slot
            self.completions.append((seq, mask))
            for tag in members + [stripe.parity]:
                self.release.append(self.pages.pop(tag).handle)
            del self.stripes[seq]
            self.counters["stripes_completed"] += 1
            return True
        return False
