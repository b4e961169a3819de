#!/usr/bin/env python3
"""Transaction-level reference model of buxton_iqe, and the generator of the bench's cases."""

import argparse
import itertools
import os
import random
import sys

MASK256 = (1 << 256) - 1

# Registers
ID = 0x000
CAP = 0x004
CTRL = 0x008
STATUS = 0x00C
IQ_BASE_LO = 0x010
IQ_BASE_HI = 0x014
IQ_SIZE = 0x018
IQ_HEAD = 0x01C
IQ_TAIL = 0x020
IQ_ERR = 0x024
ATS_TIMEOUT = 0x028
RP_BUS = (0x030, 0x034, 0x038, 0x03C)
PRQ_BASE_LO = 0x040
PRQ_BASE_HI = 0x044
PRQ_SIZE = 0x048
PRQ_HEAD = 0x04C
PRQ_TAIL = 0x050
FLT_BASE_LO = 0x060
FLT_BASE_HI = 0x064
FLT_SIZE = 0x068
FLT_HEAD = 0x06C
FLT_TAIL = 0x070
TO_INFO = 0x074
TO_ADDR_LO = 0x078
TO_ADDR_HI = 0x07C
EV_GROUP = (0x080, 0x090, 0x0A0)
UNMATCHED = 0x0C0
DROPPED = 0x0C4

ID_VALUE = 0x49514501
CAP_FIXED = (4 << 8) | (4 << 12) | (8 << 16)
UNUSED_OFFSETS = (0x02C, 0x054, 0x058, 0x05C, 0x0B0, 0x0BC, 0x0C8, 0x100, 0x7FC, 0xFFC)

# Writable bits of the configuration registers, which a core reset keeps
CONFIG_MASKS = {
    IQ_BASE_LO: 0xFFFFF000, IQ_BASE_HI: 0xFFFFFFFF, IQ_SIZE: 0xF, ATS_TIMEOUT: 0x7F,
    RP_BUS[0]: 0x8000FFFF, RP_BUS[1]: 0x8000FFFF, RP_BUS[2]: 0x8000FFFF, RP_BUS[3]: 0x8000FFFF,
    PRQ_BASE_LO: 0xFFFFF000, PRQ_BASE_HI: 0xFFFFFFFF, PRQ_SIZE: 0xF,
    FLT_BASE_LO: 0xFFFFF000, FLT_BASE_HI: 0xFFFFFFFF, FLT_SIZE: 0xF,
}
for _group in EV_GROUP:
    CONFIG_MASKS[_group + 0x0] = 0xFFFFFFFF
    CONFIG_MASKS[_group + 0x4] = 0xFFFFFFFF
    CONFIG_MASKS[_group + 0x8] = 0xFFFFFFFF

# STATUS bits
IQE, ITE, IFE, PRO, FLTO, WRE = 1, 2, 4, 8, 16, 32
ERROR_BITS = IQE | ITE | IFE
IQ_STOPPED = 1 << 8

# Causes in IQ_ERR
CAUSE_UNKNOWN, CAUSE_MALFORMED, CAUSE_NO_PORT, CAUSE_FETCH, CAUSE_TIMEOUT, CAUSE_RESERVED = 1, 2, 3, 4, 5, 6

# Event sources
EV_FAULT, EV_PRQ, EV_COMPLETION = 0, 1, 2

# Bench commands; tb/buxton_iqe_tb.sv decodes the same numbers
OP = dict(
    END=0x00, WAIT=0x01, QUIET=0x02, COUNT=0x03, MARK=0x04, CFG=0x05, HEADER=0x06, IF_SB=0x07, PREDICT=0x08, TIMESTAMP=0x09,
    RW=0x10, RR=0x11, RPOLL=0x12, RW_ASYNC=0x13, LITE_SYNC=0x14, PROBE_WRITE=0x15,
    MEMW=0x20, AXI_CFG=0x22, AXI_ERR=0x23,
    EXP_ATS=0x30, EXP_IOTLB=0x31, EXP_PRS=0x32, EXP_STATUS=0x33, EXP_PRQREC=0x34,
    EXP_FLTREC=0x35, RING_CFG=0x36, EV_CFG=0x37, EV_COUNT=0x38, EV_ZERO=0x39,
    EXP_EXCLUDE=0x3A,
    CPL=0x40, CPL_SEQS=0x41, RP_CFG=0x42, RP_SILENT=0x43, PRQ=0x44, PRS_CFG=0x45, FLT=0x46,
    SLICE_CFG=0x47, CPL_DUP=0x48, CPL_SAVE=0x49, CPL_SAVED=0x4A, CPL_BULK=0x4B, PRQ_BULK=0x4C, FLT_BULK=0x4D,
    LK=0x50, LK_READY_FALLS=0x51,
    RESET=0x60, RESET_ASSERT=0x61, RESET_RELEASE=0x62, TEST_MODE=0x63,
    MEASURE=0x70,
)
FORMAT_VERSION = 6

# COUNT counters
CNT_ATS, CNT_PRQREC, CNT_FLTREC = 0, 3, 4
COUNT_SNAP = 1

# CFG keys
CFG_ATS_TIMEOUT, CFG_WATCHDOG = 1, 2

# AXI_CFG keys
AXI_READ_LATENCY, AXI_ARREADY, AXI_RVALID, AXI_AWREADY, AXI_WREADY, AXI_B_LATENCY = range(6)

# RP_CFG keys
RP_ATS_READY, RP_AUTO, RP_DELAY, RP_COALESCE = range(4)

# SLICE_CFG keys
SL_READY, SL_ACK_DELAY = range(2)

# MEASURE kinds
MEAS_DEVTLB, MEAS_DECODE, MEAS_LOOKUP = range(3)

# Expectation flags
XF_MAY_DROP = 1 << 0
XF_FENCE = 1 << 1
XF_GHOST = 1 << 2
XF_EVENT = 1 << 3
XF_LK_IDLE = 1 << 4

RESET_CORE, RESET_LITE, RESET_JOINT = 1, 2, 3
SLVERR = 2
ANY_RESPONSE = 3
ALL = 0xFF


def field(value, low, width):
    return (value & ((1 << width) - 1)) << low


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# Descriptors

USED_FIELDS = {
    0x1: [(0, 6), (16, 32)],
    0x2: [(0, 6), (16, 16), (64, 7), (76, 52)],
    0x3: [(0, 4), (16, 16), (64, 1), (76, 52)],
    0x5: [(0, 7), (32, 32), (66, 62)],
    0x6: [(0, 6), (16, 36), (64, 7), (76, 52)],
    0x7: [(0, 6), (16, 36)],
    0x8: [(0, 5), (16, 36), (64, 1), (76, 52)],
    0x9: [(0, 4), (16, 37), (60, 13)],
}


def reserved_mask(kind):
    """Every bit that the descriptor table does not list for a known type."""
    used = 0
    for low, width in USED_FIELDS[kind]:
        used |= field(-1, low, width)
    return MASK256 & ~used


def desc_cc(gran, did, sid=0):
    return 0x1 | field(gran, 4, 2) | field(did, 16, 16) | field(sid, 32, 16)


def desc_iotlb(gran, did, am=0, ih=0, addr=0):
    return (0x2 | field(gran, 4, 2) | field(did, 16, 16) | field(am, 64, 6) | field(ih, 70, 1)
            | field(addr, 76, 52))


def desc_devtlb(devid, addr, size=0):
    return 0x3 | field(devid, 16, 16) | field(size, 64, 1) | field(addr, 76, 52)


def desc_wait(data, addr, status_write=1, event=0, fence=0):
    return (0x5 | field(event, 4, 1) | field(status_write, 5, 1) | field(fence, 6, 1)
            | field(data, 32, 32) | field(addr >> 2, 66, 62))


def desc_piotlb(gran, did, pasid, am=0, ih=0, addr=0):
    return (0x6 | field(gran, 4, 2) | field(did, 16, 16) | field(pasid, 32, 20) | field(am, 64, 6)
            | field(ih, 70, 1) | field(addr, 76, 52))


def desc_pc(gran, did, pasid=0):
    return 0x7 | field(gran, 4, 2) | field(did, 16, 16) | field(pasid, 32, 20)


def desc_pdevtlb(devid, pasid, addr, size=0, global_bit=0):
    return (0x8 | field(global_bit, 4, 1) | field(devid, 16, 16) | field(pasid, 32, 20)
            | field(size, 64, 1) | field(addr, 76, 52))


def desc_pgr(devid, group, code=0, pasid=0, pasid_present=0):
    return (0x9 | field(devid, 16, 16) | field(pasid, 32, 20) | field(pasid_present, 52, 1)
            | field(code, 60, 4) | field(group, 64, 9))


class Script:
    """Command stream of one bench run, one 512-bit word a line."""

    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.words = []

    def cmd(self, op, unit=0, flags=0, a=0, b=0, c=0, d=0, data=0, note=None):
        word = ((OP[op] & 0xFF) | field(unit, 8, 8) | field(flags, 16, 16) | field(a, 32, 32)
                | field(b, 64, 64) | field(c, 128, 64) | field(d, 192, 64) | field(data, 256, 256))
        self.words.append((word, note))

    def sb_block(self, entries, build):
        """Commands that build() emits run only when the engine has at least this many entries."""
        at = len(self.words)
        build()
        count = len(self.words) - at
        self.cmd('IF_SB', a=entries, b=count, note='needs %d scoreboard entries' % entries)
        self.words.insert(at, self.words.pop())

    def text(self):
        lines = ['// Generated by model/iqe_ref.py for the run +test=%s (seed %d). Do not edit;'
                 % (self.name, self.seed),
                 '// run "python3 model/iqe_ref.py --out tests/cases" to regenerate.']
        for word, note in self.words:
            if note:
                lines.append('// ' + note)
            lines.append('%0128x' % word)
        return '\n'.join(lines) + '\n'


class Request:
    """A device-TLB invalidation from its allocation to its completion."""

    def __init__(self, seq, port, devid, itag, entry, auto, silent):
        self.seq = seq
        self.port = port
        self.devid = devid
        self.itag = itag
        self.entry = entry
        self.auto = auto
        self.silent = silent
        self.state = 'pending'
        self.addr = 0


class Wait:
    def __init__(self, index, desc, deps, devtlb_before, iotlb_before):
        self.index = index
        self.event = bits(desc, 4, 1)
        self.status_write = bits(desc, 5, 1)
        self.fence = bits(desc, 6, 1)
        self.data = bits(desc, 32, 32)
        self.addr = bits(desc, 66, 62) << 2
        self.deps = set(deps)
        self.devtlb_before = devtlb_before
        self.iotlb_before = iotlb_before
        self.lk_idle = False


class Event:
    """One event source: one message in flight, later raises held as pending."""

    def __init__(self):
        self.mask = 1
        self.pending = 0
        self.in_flight = 0
        self.messages = 0

    def raise_event(self):
        if self.in_flight or self.mask:
            self.pending = 1
        else:
            self.in_flight = 1
            self.messages += 1

    def complete(self):
        self.in_flight = 0
        self.retry()

    def retry(self):
        if self.pending and not self.in_flight and not self.mask:
            self.pending = 0
            self.in_flight = 1
            self.messages += 1

    def ctrl(self):
        return self.mask | (self.pending << 1) | (self.in_flight << 2)


class Cache:
    """A cache at transaction level. Each key is present, absent, maybe present, or unknown.

    An entry keeps the epoch that its fill presented. A fill lands only while
    no walk is pending, so a walk removes the entries filled before it, those
    with an older epoch than the one the walk advanced to.
    """

    def __init__(self, pasid_cache):
        self.pasid_cache = pasid_cache
        self.present = {}
        self.maybe = {}
        self.unknown = {}
        self.walks = []
        self.epoch = 0
        self.epoch_low = 0

    def set_of(self, key):
        sid, pasid = key
        if self.pasid_cache:
            return (pasid ^ sid) & 0xFF
        return sid & 0xFF

    @staticmethod
    def hits(walk, key, did, born):
        _, match, number = walk
        return born < number and match(key, did)

    def expect(self, key):
        """Hit mode (0 miss, 1 hit, 2 either, 3 unchecked) and the data of a hit."""
        if key in self.unknown:
            return 3, 0
        if key in self.present:
            did, data, born = self.present[key]
            if any(self.hits(walk, key, did, born) for walk in self.walks):
                return 2, data
            return 1, data
        if key in self.maybe:
            return 2, self.maybe[key][1]
        return 0, 0

    def occupants(self, key):
        target = self.set_of(key)
        keys = set(self.present) | set(self.maybe) | set(self.unknown)
        return [k for k in keys if k != key and self.set_of(k) == target]

    def fill(self, key, did, data, epoch):
        settled = not self.walks
        if settled and epoch != self.epoch:
            return
        if not settled and not (self.epoch_low <= epoch <= self.epoch):
            return
        if key in self.present or key in self.maybe or key in self.unknown:
            if settled and key in self.present:
                self.present[key] = (did, data, epoch)
                return
            if not settled or key in self.unknown:
                choices = set(self.unknown.get(key, set())) | {(did, epoch)}
                for table in (self.present, self.maybe):
                    if key in table:
                        choices.add((table[key][0], table[key][2]))
                        del table[key]
                self.unknown[key] = choices
                return
        if len(self.occupants(key)) >= 4:
            for other in self.occupants(key):
                if other in self.present:
                    self.maybe[other] = self.present.pop(other)
        self.maybe.pop(key, None)
        if settled:
            self.present[key] = (did, data, epoch)
        else:
            self.maybe[key] = (did, data, epoch)

    def invalidate(self, match, serial):
        self.epoch += 1
        self.walks.append((serial, match, self.epoch))

    def settle(self, mark):
        """Every walk decoded before the descriptor numbered mark has finished."""
        remaining = []
        for walk in self.walks:
            if walk[0] >= mark:
                remaining.append(walk)
                continue
            for table in (self.present, self.maybe):
                for key in list(table):
                    if self.hits(walk, key, table[key][0], table[key][2]):
                        del table[key]
            for key in list(self.unknown):
                self.unknown[key] = {c for c in self.unknown[key] if not self.hits(walk, key, c[0], c[1])}
                if not self.unknown[key]:
                    del self.unknown[key]
        self.walks = remaining
        self.epoch_low = self.epoch - len(remaining)

    def clear(self):
        self.present = {}
        self.maybe = {}
        self.unknown = {}
        self.walks = []


class Model:
    """The engine as software and the devices see it, between the bench's barriers.

    Every method that changes what the engine will do runs the model first and
    emits the expectations it produces, then emits the stimulus, so that the
    bench holds each expectation before the outcome can appear.
    """

    def __init__(self, script, rng):
        self.s = script
        self.rng = rng
        self.sb_entries = 160
        self.seq = 0
        self.iotlb_seq = 0
        self.requests = {}
        self.memory = {}
        self.fetch_errors = set()
        self.may_drop = False
        self.serial = 0
        self.status_mark = 0
        self.ghost_next = 0
        self.next_wait_lk_idle = False
        self.status_slot = 0
        self.confirmed_head = 0
        self.power_on()

    # Resets

    def power_on(self):
        self.config = {reg: 0 for reg in CONFIG_MASKS}
        self.config[ATS_TIMEOUT] = 16
        for reg in (IQ_SIZE, PRQ_SIZE, FLT_SIZE):
            self.config[reg] = 4
        self.caches = [Cache(False), Cache(True)]
        self.port_auto = [True] * 4
        self.bus_first = [0x10, 0x30, 0x50, 0x70]
        self.silent = set()
        self.core_clear()

    def core_clear(self):
        self.ctrl = 0
        self.status = 0
        self.head = 0
        self.tail = 0
        self.iq_err = 0
        self.to_info = 0
        self.to_addr = 0
        self.to_info_mask = 0xFFFFFFFF
        self.stopped = False
        self.confirmed_head = 0
        self.prq_head = 0
        self.prq_tail = 0
        self.flt_head = 0
        self.flt_tail = 0
        self.unmatched = 0
        self.dropped_prq = 0
        self.dropped_flt = 0
        self.events = [Event(), Event(), Event()]
        self.entries = [None] * self.sb_entries
        self.waits = []
        self.fence_wait = None
        self.fence_deps = None
        self.stalled_alloc = None
        self.exact = True
        for request in self.requests.values():
            if request.state in ('pending', 'reserved'):
                request.state = 'stale'

    def core_reset(self, hold=120, probes=None, settle=True):
        """A core reset alone. probes() emits accesses made while the reset is held.

        With settle, software waits until the register domain has seen the release
        before it goes on, as it must for a write to a register that the reset clears.
        """
        s = self.s
        s.cmd('RESET_ASSERT', unit=RESET_CORE, note='core reset')
        s.cmd('WAIT', a=hold // 2)
        if probes:
            probes()
        s.cmd('WAIT', a=hold // 2)
        quarantine = 2 * (self.timeout_units() + 1) * 4096
        s.cmd('RESET_RELEASE', unit=RESET_CORE, b=quarantine)
        if settle:
            s.cmd('WAIT', a=40)
        self.core_clear()
        for cache in self.caches:
            cache.clear()
            cache.epoch = (cache.epoch + 1) & 0xFF
            cache.epoch_low = cache.epoch
        return quarantine

    def lite_clear(self):
        """The register domain's reset returns every register to its reset value."""
        self.config = {reg: 0 for reg in CONFIG_MASKS}
        self.config[ATS_TIMEOUT] = 16
        for reg in (IQ_SIZE, PRQ_SIZE, FLT_SIZE):
            self.config[reg] = 4
        self.ctrl = 0
        self.head = 0
        self.confirmed_head = 0
        self.status = 0
        self.tail = 0
        self.iq_err = 0
        self.to_info = 0
        self.to_addr = 0
        self.stopped = False
        self.prq_head = 0
        self.prq_tail = 0
        self.flt_head = 0
        self.flt_tail = 0
        self.unmatched = 0
        self.dropped_prq = 0
        self.dropped_flt = 0
        self.events = [Event(), Event(), Event()]

    # Register access

    def write(self, reg, value, resp=0, strobe=0xF, note=None, watch=None):
        """With watch, the bench also reads STATUS that many clk_lite cycles after the write is taken."""
        c = 0 if watch is None else watch + 1
        self.s.cmd('RW', unit=strobe, flags=resp, a=reg, b=value & 0xFFFFFFFF, c=c, note=note)

    def read(self, reg, expected, mask=0xFFFFFFFF, note=None):
        self.s.cmd('RR', a=reg, b=mask, c=expected & mask, note=note)

    def config_write(self, reg, value):
        self.config[reg] = value & CONFIG_MASKS[reg]
        if reg in (IQ_SIZE, PRQ_SIZE, FLT_SIZE):
            self.config[reg] = max(4, self.config[reg])
        self.write(reg, value)
        if reg == ATS_TIMEOUT:
            self.s.cmd('CFG', unit=CFG_ATS_TIMEOUT, a=self.timeout_units())

    def timeout_units(self):
        return max(1, self.config[ATS_TIMEOUT] & 0x7F)

    def ring_log2(self, reg):
        return max(4, self.config[reg] & 0xF)

    def base(self, low_reg):
        return (self.config[low_reg + 4] << 32) | self.config[low_reg]

    def ev_addr(self, source):
        return self.base(EV_GROUP[source]) & ~3

    def ev_data(self, source):
        return self.config[EV_GROUP[source] + 8]

    def register_value(self, reg):
        if reg == ATS_TIMEOUT:
            return self.timeout_units()
        if reg in CONFIG_MASKS:
            return self.config[reg]
        table = {
            ID: ID_VALUE, CAP: CAP_FIXED, CTRL: self.ctrl,
            STATUS: self.status | (IQ_STOPPED if self.stopped or not (self.ctrl & 1) else 0),
            IQ_HEAD: self.head, IQ_TAIL: self.tail, IQ_ERR: self.iq_err,
            PRQ_HEAD: self.prq_head, PRQ_TAIL: self.prq_tail,
            FLT_HEAD: self.flt_head, FLT_TAIL: self.flt_tail, TO_INFO: self.to_info,
            TO_ADDR_LO: (self.to_addr << 12) & 0xFFFFFFFF, TO_ADDR_HI: (self.to_addr >> 20) & 0xFFFFFFFF,
            UNMATCHED: min(self.unmatched, 0xFFFF),
            DROPPED: min(self.dropped_prq, 0xFFFF) | (min(self.dropped_flt, 0xFFFF) << 16),
        }
        for source, group in enumerate(EV_GROUP):
            table[group + 0xC] = self.events[source].ctrl()
        return table.get(reg, 0)

    def check(self, reg, mask=0xFFFFFFFF, note=None):
        if reg == CAP:
            mask &= 0xFFFFFF00
        if reg == TO_INFO:
            mask &= self.to_info_mask
        self.read(reg, self.register_value(reg), mask, note)

    def check_core(self, skip=()):
        for reg in (CTRL, STATUS, IQ_HEAD, IQ_TAIL, IQ_ERR, PRQ_HEAD, PRQ_TAIL, FLT_HEAD, FLT_TAIL,
                    TO_INFO, TO_ADDR_LO, TO_ADDR_HI, UNMATCHED, DROPPED):
            if reg not in skip:
                self.check(reg)
        self.check_events()

    def check_events(self):
        for source, group in enumerate(EV_GROUP):
            self.check(group + 0xC)
            self.s.cmd('EV_COUNT', unit=source, a=self.events[source].messages)

    def check_config(self):
        for reg in sorted(CONFIG_MASKS):
            if reg in (EV_GROUP[0], EV_GROUP[1], EV_GROUP[2]):
                self.check(reg, mask=0xFFFFFFFC)
            else:
                self.check(reg)

    # Setup

    def setup(self, iq_log2=8, prq_log2=6, flt_log2=6, timeout=16, enable=True, buses=(0x10, 0x30, 0x50, 0x70)):
        s = self.s
        s.cmd('MARK', a=0x5E7, note='setup')
        self.config_write(IQ_BASE_LO, 0x0010_0000)
        self.config_write(IQ_BASE_HI, 0x1)
        self.config_write(IQ_SIZE, iq_log2)
        self.config_write(ATS_TIMEOUT, timeout)
        self.bus_first = list(buses)
        for port in range(4):
            first = buses[port]
            self.config_write(RP_BUS[port], (1 << 31) | ((first + 0xF) << 8) | first)
        self.config_write(PRQ_BASE_LO, 0x0040_0000)
        self.config_write(PRQ_BASE_HI, 0x2)
        self.config_write(PRQ_SIZE, prq_log2)
        self.config_write(FLT_BASE_LO, 0x0080_0000)
        self.config_write(FLT_BASE_HI, 0x3)
        self.config_write(FLT_SIZE, flt_log2)
        for source, group in enumerate(EV_GROUP):
            self.config_write(group + 0x0, 0x0C00_0000 + source * 0x40)
            self.config_write(group + 0x4, 0x5)
            self.config_write(group + 0x8, 0xE000_0000 | (source << 8) | self.rng.getrandbits(8))
            s.cmd('EV_CFG', unit=source, b=self.ev_addr(source), c=self.ev_data(source))
        self.ring_cfg()
        if enable:
            for source in range(3):
                self.ev_ctrl(source, mask=0)
            self.set_ctrl(7)

    def ring_cfg(self):
        self.s.cmd('RING_CFG', unit=0, a=self.ring_log2(PRQ_SIZE), b=self.base(PRQ_BASE_LO), c=self.prq_tail)
        self.s.cmd('RING_CFG', unit=1, a=self.ring_log2(FLT_SIZE), b=self.base(FLT_BASE_LO), c=self.flt_tail)
        self.s.cmd('RING_CFG', unit=2, a=self.ring_log2(IQ_SIZE), b=self.base(IQ_BASE_LO), c=self.head)

    def port_of(self, devid):
        bus = devid >> 8
        for port in range(4):
            value = self.config[RP_BUS[port]]
            if value >> 31 and (value & 0xFF) <= bus <= ((value >> 8) & 0xFF):
                return port
        return None

    def device(self, port, number):
        """Device number (0 to 255) on a port, in the first 16 buses of its range, with every devfn bit in use."""
        return ((self.bus_first[port] + (number % 16)) << 8) | ((number * 0x9D + 1) & 0xFF)

    def set_root_port(self, port, key, value):
        if key == RP_AUTO:
            ports = range(4) if port == ALL else [port]
            for p in ports:
                self.port_auto[p] = bool(value)
        self.s.cmd('RP_CFG', unit=port, a=key, b=value)

    def set_silent(self, devid, silent=True):
        if silent:
            self.silent.add(devid)
        else:
            self.silent.discard(devid)
        self.s.cmd('RP_SILENT', a=devid, b=1 if silent else 0)

    def ev_ctrl(self, source, mask=None, complete=False):
        event = self.events[source]
        value = event.mask if mask is None else mask
        if complete:
            value |= 1 << 31
        event.mask = value & 1
        if complete:
            event.complete()
        else:
            event.retry()
        self.write(EV_GROUP[source] + 0xC, value)

    def set_ctrl(self, value):
        self.ctrl = value & 7
        self.run(lambda: self.write(CTRL, value))

    # The decode loop

    def ring_size(self):
        return 1 << self.ring_log2(IQ_SIZE)

    def submit(self, descs, reserved_bits=False, note=None):
        """Write descriptors at the tail, run the model, then move the tail.

        With reserved_bits, every descriptor of a known type gets random reserved bits.
        """
        if (self.tail - self.confirmed_head) % self.ring_size() + len(descs) > self.ring_size() - 2:
            self.quiet(note='room in the ring')
        assert len(descs) < self.ring_size() - 2
        for desc in descs:
            # Every descriptor takes its draw, so that setting reserved_bits in one call does not
            # change the random stimulus of the rest of the case.
            pattern = self.rng.getrandbits(256)
            if reserved_bits and (desc & 0xF) in USED_FIELDS:
                desc |= pattern & reserved_mask(desc & 0xF)
            self.store(self.tail, desc)
            self.tail = (self.tail + 1) % self.ring_size()
        self.run(lambda: self.write(IQ_TAIL, self.tail, note=note))

    def store(self, index, desc):
        self.memory[index] = desc
        self.s.cmd('MEMW', b=self.base(IQ_BASE_LO) + 32 * index, data=desc)

    def run(self, stimulus):
        self.decode()
        stimulus()

    def decode(self):
        while True:
            self.retire_waits()
            start = (self.head, self.serial, self.stalled_alloc)
            while (self.ctrl & 1) and not self.stopped and self.fence_wait is None:
                if self.stalled_alloc is not None:
                    # An invalidation waiting in allocation holds everything behind it
                    index = self.head
                    self.head = self.stalled_alloc[-1]
                    done = self.allocate(*self.stalled_alloc[:-1])
                    self.head = index
                    if not done:
                        break
                    self.stalled_alloc = None
                if self.head == self.tail:
                    break
                if self.head in self.fetch_errors:
                    self.error(IFE, CAUSE_FETCH)
                    break
                if not self.decode_one(self.memory.get(self.head, 0)):
                    break
                self.serial += 1
                self.head = (self.head + 1) % self.ring_size()
            self.retire_waits()
            if (self.head, self.serial, self.stalled_alloc) == start:
                break

    def error(self, bit, cause):
        if not (self.status & ERROR_BITS):
            self.iq_err = self.head | (cause << 16)
        newly = not (self.status & bit)
        self.status |= bit
        self.stopped = True
        if newly:
            self.events[EV_FAULT].raise_event()

    def fence_fields(self):
        flags = XF_MAY_DROP if self.may_drop else 0
        if self.fence_deps is None:
            return flags, 0
        return flags | XF_FENCE, self.fence_deps[0] | (self.fence_deps[1] << 24)

    def decode_one(self, desc):
        kind = desc & 0xF
        if kind not in USED_FIELDS:
            self.error(IQE, CAUSE_UNKNOWN)
            return False
        if desc & reserved_mask(kind):
            self.error(IQE, CAUSE_RESERVED)
            return False
        gran = bits(desc, 4, 2)
        flags, deps = self.fence_fields()
        if kind in (0x1, 0x7):
            if gran == 0:
                self.error(IQE, CAUSE_MALFORMED)
                return False
            did = bits(desc, 16, 16)
            if kind == 0x1:
                sid = bits(desc, 32, 16)
                matches = {1: lambda key, d: True, 2: lambda key, d: d == did,
                           3: lambda key, d: d == did and key[0] == sid}
                self.caches[0].invalidate(matches[gran], self.serial)
            else:
                pasid = bits(desc, 32, 20)
                matches = {1: lambda key, d: True, 2: lambda key, d: d == did,
                           3: lambda key, d: d == did and key[1] == pasid}
                self.caches[1].invalidate(matches[gran], self.serial)
            return True
        if kind in (0x2, 0x6):
            am = bits(desc, 64, 6)
            if (kind == 0x2 and gran == 0) or (kind == 0x6 and gran in (0, 2)) or (gran == 3 and am > 52):
                self.error(IQE, CAUSE_MALFORMED)
                return False
            did, ih, addr = bits(desc, 16, 16), bits(desc, 70, 1), bits(desc, 76, 52)
            pasid_en = 1 if kind == 0x6 else 0
            pasid = bits(desc, 32, 20) if pasid_en else 0
            if gran != 3:
                am, addr = 0, 0
            checks = (0 if (gran == 1 and not pasid_en) else 1) | (pasid_en << 1) | ((1 if gran == 3 else 0) << 2)
            # The slices get the descriptor's granularity; with pasid_en, 1 means PASID-selective
            a = gran | (pasid_en << 2) | (ih << 3) | (am << 8) | (did << 16)
            self.s.cmd('EXP_IOTLB', unit=checks, flags=flags, a=a, b=addr, c=pasid | (self.head << 32), d=deps)
            self.iotlb_seq += 1
            return True
        if kind in (0x3, 0x8):
            devid = bits(desc, 16, 16)
            port = self.port_of(devid)
            if port is None:
                self.error(IQE, CAUSE_NO_PORT)
                return False
            if not self.allocate(desc, kind, port, devid, flags, deps):
                self.stalled_alloc = (desc, kind, port, devid, flags, deps, self.head)
            return True
        if kind == 0x5:
            # A wait with no free slot holds the allocation pipeline, not decode, so
            # later descriptors of other kinds may go ahead; only order matters here.
            deps_now = [r.seq for r in self.requests.values() if r.state == 'pending']
            wait = Wait(self.head, desc, deps_now, self.seq, self.iotlb_seq)
            wait.may_drop = self.may_drop
            wait.serial = self.serial
            wait.lk_idle = self.next_wait_lk_idle
            self.next_wait_lk_idle = False
            self.waits.append(wait)
            if wait.fence:
                self.fence_wait = wait
            self.retire_waits()
            if self.fence_wait is not None:
                self.serial += 1
                self.head = (self.head + 1) % self.ring_size()
                return False
            return True
        # Page group response, the last known type
        devid = bits(desc, 16, 16)
        port = self.port_of(devid)
        if port is None:
            self.error(IQE, CAUSE_NO_PORT)
            return False
        pasid, pasid_en = bits(desc, 32, 20), bits(desc, 52, 1)
        code, group = bits(desc, 60, 4), bits(desc, 64, 9)
        self.s.cmd('EXP_PRS', unit=port, flags=flags, a=devid | (code << 16) | (pasid_en << 20),
                   b=pasid if pasid_en else 0, c=group | ((1 if pasid_en else 0) << 16), d=deps)
        return True

    def allocate(self, desc, kind, port, devid, flags, deps):
        """Entry and ITag by the allocation rule while the model knows every entry, else left open.

        While every entry in use is known and fewer than 48 are in use, the
        outcome does not depend on SB_ENTRIES, so the ITag is exact.
        """
        auto = self.port_auto[port] and devid not in self.silent
        live = [r for r in self.requests.values() if r.state in ('pending', 'reserved')]
        entry = None
        if self.exact and all(r.entry is not None for r in live):
            held = {r.itag for r in live if r.devid == devid}
            if len(held) >= 32:
                return False
            for index in range(self.sb_entries):
                if self.entries[index] is None and (index % 32) not in held:
                    entry = index
                    break
            if sum(1 for e in self.entries if e is not None) >= 47:
                entry = None
        if entry is None:
            self.exact = False
        itag = None if entry is None else entry % 32
        request = Request(self.seq, port, devid, itag, entry, auto, devid in self.silent)
        request.addr = bits(desc, 76, 52)
        self.requests[self.seq] = request
        self.seq += 1
        if auto:
            request.state = 'done'
            request.entry = None
            self.exact = False
        elif entry is not None:
            self.entries[entry] = request
        exact = itag is not None
        size = bits(desc, 64, 1)
        pasid_en = 1 if kind == 0x8 else 0
        pasid = bits(desc, 32, 20) if pasid_en else 0
        global_bit = bits(desc, 4, 1) if pasid_en else 0
        a = (devid | ((itag or 0) << 16) | ((0 if exact else 1) << 21) | (size << 22) | (pasid_en << 23)
             | (global_bit << 24) | ((1 if request.silent else 0) << 25) | ((1 if auto else 0) << 26))
        if self.ghost_next:
            self.ghost_next -= 1
            flags |= XF_GHOST
        self.s.cmd('EXP_ATS', unit=port, flags=flags, a=a, b=request.addr,
                   c=pasid | (self.head << 32), d=deps)
        return True

    def retire_waits(self):
        while self.waits:
            wait = self.waits[0]
            if any(self.requests[seq].state == 'pending' for seq in wait.deps):
                break
            self.waits.pop(0)
            if wait.status_write:
                if not wait.may_drop:
                    self.status_mark = max(self.status_mark, wait.serial)
                flags = (XF_FENCE if wait.fence else 0) | (XF_EVENT if wait.event else 0)
                flags |= (XF_LK_IDLE if wait.lk_idle else 0) | (XF_MAY_DROP if wait.may_drop else 0)
                self.s.cmd('EXP_STATUS', flags=flags, b=wait.addr, c=wait.data,
                           d=wait.devtlb_before | (wait.iotlb_before << 24))
            if wait.event:
                self.events[EV_COMPLETION].raise_event()
            if wait is self.fence_wait:
                self.fence_wait = None
                self.fence_deps = (wait.devtlb_before, wait.iotlb_before)

    # Completions

    def complete(self, seqs, separate=False, note=None):
        """The root port answers the given requests of one device, in one completion."""
        for seq in seqs:
            request = self.requests[seq]
            if request.state in ('pending', 'reserved'):
                if request.entry is not None and self.entries[request.entry] is request:
                    self.entries[request.entry] = None
                request.state = 'done'
            elif request.state == 'done':
                self.unmatched += 1
        data = 0
        for i, seq in enumerate(seqs):
            data |= field(seq, 32 * i, 32)
        self.run(lambda: self.s.cmd('CPL_SEQS', flags=1 if separate else 0, a=len(seqs), data=data, note=note))

    def duplicate(self, seq, note=None):
        """A second copy of the completion that answered seq, which clears nothing."""
        self.unmatched += 1
        self.s.cmd('CPL_DUP', a=seq, note=note)

    def raw_completion(self, port, cid, itags, note=None):
        """A made-up completion; the model works out which entries it clears."""
        cleared = False
        for index, request in enumerate(self.entries):
            if (request is not None and request.port == port and request.devid == cid
                    and (itags >> (index % 32)) & 1):
                self.entries[index] = None
                request.state = 'done'
                cleared = True
        if not cleared:
            self.unmatched += 1
        self.run(lambda: self.s.cmd('CPL', unit=port, a=cid, b=itags, note=note))

    def timeout(self, seqs):
        """The bench has seen ITE and waited long enough for every listed entry to time out."""
        first = True
        aborted_index = None
        records_error = not (self.status & ERROR_BITS)
        for seq in seqs:
            request = self.requests[seq]
            request.state = 'reserved'
            if first and not (self.status & ITE):
                self.to_info = request.devid | (request.port << 16) | ((request.itag or 0) << 18)
                self.to_info_mask = 0xFFFFFFFF if request.itag is not None else 0xFF83FFFF
                self.to_addr = request.addr
            if not (self.status & ITE):
                self.events[EV_FAULT].raise_event()
            self.status |= ITE
            self.stopped = True
            first = False
            for position, wait in enumerate(self.waits):
                if seq in wait.deps:
                    if aborted_index is None:
                        aborted_index = wait.index
                    del self.waits[position:]
                    break
            self.s.cmd('EXP_EXCLUDE', a=seq)
        if aborted_index is not None:
            self.head = aborted_index
        if records_error:
            self.iq_err = self.head | (CAUSE_TIMEOUT << 16)
        if self.fence_wait is not None and self.fence_wait not in self.waits:
            self.fence_wait = None
        self.confirmed_head = self.head
        self.s.cmd('RING_CFG', unit=2, a=self.ring_log2(IQ_SIZE), b=self.base(IQ_BASE_LO), c=self.head)

    def release_all(self, seqs, note=None):
        """Reserved entries pass their second period during the next wait of the script."""
        for seq in seqs:
            self.release(seq)
        self.run(lambda: self.s.cmd('MARK', a=0x5E1, note=note))

    def release(self, seq):
        """A reserved entry has passed its second period."""
        request = self.requests[seq]
        if request.state == 'reserved':
            request.state = 'released'
            if request.entry is not None and self.entries[request.entry] is request:
                self.entries[request.entry] = None

    # Register writes that affect decode

    def clear_status(self, bits_to_clear, note=None, watch=None):
        self.status &= ~bits_to_clear
        if self.stopped and not (self.status & ERROR_BITS):
            self.stopped = False
        self.run(lambda: self.write(STATUS, bits_to_clear, note=note, watch=watch))

    def write_head(self, value):
        if not (self.ctrl & 1) or self.stopped:
            self.head = value & 0x7FFF
        self.write(IQ_HEAD, value)

    def write_prq_head(self, value):
        self.prq_head = value
        self.write(PRQ_HEAD, value)

    def write_flt_head(self, value):
        self.flt_head = value
        self.write(FLT_HEAD, value)

    def predict(self, on):
        """The bench works out ITags from an empty scoreboard of its own size."""
        self.s.cmd('PREDICT', a=1 if on else 0)

    def bulk_completions(self, port, cid, itags, count, note=None):
        """Completions that match nothing, back to back."""
        self.unmatched += count
        self.s.cmd('CPL_BULK', unit=port, a=cid, b=itags, c=count, note=note)

    # Page requests and faults

    def page_request(self, port, devid, addr, group, last=0, pasid=0, pasid_en=0, read=1, write=0,
                     execute=0, priv=0, note=None):
        record = (devid | field(pasid, 16, 20) | field(pasid_en, 36, 1) | field(read, 37, 1)
                  | field(write, 38, 1) | field(execute, 39, 1) | field(priv, 40, 1) | field(last, 41, 1)
                  | field(group, 42, 9) | field(port, 52, 2) | field(addr, 76, 52))
        size = 1 << self.ring_log2(PRQ_SIZE)
        enabled = (self.ctrl >> 1) & 1
        if enabled and (self.prq_tail + 1) % size != self.prq_head:
            self.s.cmd('EXP_PRQREC', unit=port, flags=XF_MAY_DROP if self.may_drop else 0, data=record)
            self.prq_tail = (self.prq_tail + 1) % size
            self.events[EV_PRQ].raise_event()
        else:
            self.dropped_prq += 1
            if enabled:
                self.status |= PRO
            if last:
                self.s.cmd('EXP_PRS', unit=port, a=devid | (pasid_en << 20) | (1 << 21),
                           b=pasid if pasid_en else 0, c=group | (pasid_en << 16))
        a = devid | (pasid_en << 16) | (read << 17) | (write << 18) | (execute << 19) | (priv << 20) | (last << 21)
        self.s.cmd('PRQ', unit=port, a=a, b=addr, c=pasid, d=group, note=note)

    def fault(self, slice_index, sid, addr, reason, pasid=0, pasid_en=0, write=0, execute=0, priv=0,
              note=None):
        record = (sid | field(pasid, 16, 20) | field(pasid_en, 36, 1) | field(write, 37, 1)
                  | field(execute, 38, 1) | field(priv, 39, 1) | field(reason, 40, 8)
                  | field(slice_index, 48, 3) | field(addr, 64, 52))
        size = 1 << self.ring_log2(FLT_SIZE)
        enabled = (self.ctrl >> 2) & 1
        if enabled and (self.flt_tail + 1) % size != self.flt_head:
            self.s.cmd('EXP_FLTREC', unit=slice_index, flags=XF_MAY_DROP if self.may_drop else 0, data=record)
            self.flt_tail = (self.flt_tail + 1) % size
            self.events[EV_FAULT].raise_event()
        else:
            self.dropped_flt += 1
            if enabled:
                self.status |= FLTO
        a = sid | (pasid_en << 16) | (write << 17) | (execute << 18) | (priv << 19) | (reason << 24)
        self.s.cmd('FLT', unit=slice_index, a=a, b=addr, c=pasid, note=note)

    # Lookups and fills

    def lookup(self, which, sid, pasid=0, ident=0, learn=False, expect=None, walks_ahead=0, background=False,
               note=None):
        """walks_ahead counts walks of this cache not yet decoded that may start while the lookup waits."""
        cache = self.caches[which]
        key = (sid, pasid if which else 0)
        hit, data = cache.expect(key)
        if expect is not None:
            assert hit == expect, 'scenario expected hit mode %d, model has %d for %r' % (expect, hit, key)
        if walks_ahead and hit == 1:
            hit = 2
        c = hit | ((cache.epoch_low & 0xFF) << 8) | (((cache.epoch + walks_ahead) & 0xFF) << 16)
        self.s.cmd('LK', unit=which << 1, flags=(1 if learn else 0) | (2 if background else 0), a=sid | (ident << 16),
                   b=pasid if which else 0, c=c, data=data, note=note)
        return hit

    def fill(self, which, sid, did, data, pasid=0, ident=0, epoch=None, note=None):
        cache = self.caches[which]
        key = (sid, pasid if which else 0)
        epoch = cache.epoch if epoch is None else epoch & 0xFF
        cache.fill(key, did, data, epoch)
        self.s.cmd('LK', unit=(which << 1) | 1, a=sid | (ident << 16),
                   b=(pasid if which else 0) | (did << 32), c=epoch & 0xFF, data=data, note=note)

    # Barriers

    def settle(self, timeout=100000, note=None):
        """Barrier on activity alone: the ports idle for a while, whatever is still expected."""
        self.s.cmd('QUIET', flags=1, a=timeout, note=note)

    def quiet(self, timeout=100000, note=None):
        """Barrier: every expectation met and the ports idle. Walks behind a written status are done."""
        self.s.cmd('QUIET', a=timeout, note=note)
        self.confirmed_head = self.head
        self.s.cmd('RING_CFG', unit=2, a=self.ring_log2(IQ_SIZE), b=self.base(IQ_BASE_LO), c=self.head)
        live = [r for r in self.requests.values() if r.state in ('pending', 'reserved')]
        self.exact = all(r.entry is not None for r in live)
        for cache in self.caches:
            cache.settle(self.status_mark)

    def sync(self, lk_idle=False, note='sync'):
        """A status-writing wait behind everything so far, then a barrier."""
        self.next_wait_lk_idle = lk_idle
        self.submit([desc_wait(self.rng.getrandbits(32), self.status_address())], note=note)
        self.quiet()

    def status_address(self):
        self.status_slot += 1
        return 0x4_0000_0000 + 0x40 * (self.status_slot % 4096)

    def counter_snapshot(self):
        self.s.cmd('COUNT', flags=COUNT_SNAP)

    def wait_count(self, counter, delta, timeout=100000, note=None):
        self.s.cmd('COUNT', unit=counter, a=delta, b=timeout, note=note)


# Scenarios

def start(name, seed):
    script = Script(name, seed)
    script.cmd('HEADER', a=FORMAT_VERSION, b=seed)
    model = Model(script, random.Random('%s/%d' % (name, seed)))
    model.check(ID)
    model.check(CAP)
    return script, model


def finish(model):
    model.quiet()
    model.check_core()
    model.s.cmd('END')
    return model.s


def reset_values(model, note='register reset values'):
    model.s.cmd('MARK', a=0x4E5, note=note)
    model.check(ID)
    model.check(CAP)
    model.check_config()
    model.check_core()
    for offset in UNUSED_OFFSETS:
        model.read(offset, 0)


def register_access(model):
    """Read-back of every configuration register, reserved bits, strobes and RO registers."""
    s, rng = model.s, model.rng
    s.cmd('MARK', a=0x4E6, note='register access')
    for reg in sorted(CONFIG_MASKS):
        value = rng.getrandbits(32)
        model.config_write(reg, value)
        model.check(reg, mask=0xFFFFFFFC if reg in EV_GROUP else 0xFFFFFFFF)
    model.config_write(IQ_SIZE, 2)
    model.check(IQ_SIZE)
    model.config_write(ATS_TIMEOUT, 0)
    model.check(ATS_TIMEOUT)
    model.write(IQ_BASE_LO, 0xABCDE000, strobe=0x7)
    model.write(IQ_BASE_LO, 0x12345000, strobe=0x0)
    model.check(IQ_BASE_LO)
    for reg in (ID, CAP, IQ_ERR, PRQ_TAIL, FLT_TAIL, TO_INFO, TO_ADDR_LO, TO_ADDR_HI, UNMATCHED, DROPPED):
        model.write(reg, 0xFFFFFFFF)
        model.check(reg)
    for offset in UNUSED_OFFSETS:
        model.write(offset, 0xFFFFFFFF)
        model.read(offset, 0)
    model.write(STATUS, 0x3F)
    model.check(STATUS)
    for group in EV_GROUP:
        model.write(group + 0xC, 0x80000000)
        model.write(group + 0xC, 0x0)
        model.read(group + 0xC, 0)
        model.write(group + 0xC, 0x7FFFFFFF)
        model.read(group + 0xC, 1)
    model.config_write(IQ_SIZE, 4)
    model.write(IQ_HEAD, 0x5)
    model.head = 0x5
    model.check(IQ_HEAD)
    model.write(IQ_TAIL, 0x8005)
    model.tail = 0x5
    model.check(IQ_TAIL)
    model.write(PRQ_HEAD, 0x7)
    model.prq_head = 7
    model.check(PRQ_HEAD)
    model.write(FLT_HEAD, 0x9)
    model.flt_head = 9
    model.check(FLT_HEAD)
    model.write(IQ_HEAD, 0)
    model.head = 0
    model.write(IQ_TAIL, 0)
    model.tail = 0
    model.write(PRQ_HEAD, 0)
    model.prq_head = 0
    model.write(FLT_HEAD, 0)
    model.flt_head = 0
    model.check_core()


def all_kinds(model, devices):
    """One of every descriptor kind and granularity, with outcomes checked one by one."""
    d0, d1, d2, d3 = devices
    model.set_root_port(ALL, RP_AUTO, 1)
    model.submit([desc_cc(1, 0x11), desc_cc(2, 0x22), desc_cc(3, 0x33, 0x1234)], note='context cache')
    model.submit([desc_pc(1, 0x11), desc_pc(2, 0x22), desc_pc(3, 0x33, 0xABCDE)], note='PASID cache')
    model.submit([desc_iotlb(1, 0x101), desc_iotlb(2, 0x102, am=5, addr=0x123),
                  desc_iotlb(3, 0x103, am=0, ih=1, addr=0xFFFFFFFFFFFFF),
                  desc_iotlb(3, 0x104, am=9, ih=0, addr=0x12345678),
                  desc_iotlb(3, 0x105, am=52, ih=1, addr=0x0)], note='IOTLB')
    model.submit([desc_piotlb(1, 0x201, 0xFFFFF, am=3, addr=0x55), desc_piotlb(3, 0x202, 0x12345, am=12, ih=1,
                                                                            addr=0xABCDEF012)],
                 note='PASID-IOTLB')
    model.submit([desc_devtlb(d0, 0xA000, 0), desc_devtlb(d1, 0xFFFFFFFFFFFFF, 1),
                  desc_pdevtlb(d2, 0x54321, 0x777, 1, 0), desc_pdevtlb(d3, 0x1, 0x888, 0, 1)],
                 note='device-TLB')
    model.submit([desc_pgr(d0, 0x1FF, 0xF, 0x12345, 1), desc_pgr(d1, 0x0, 0x1, 0x54321, 0),
                  desc_pgr(d2, 0x155, 0x0, 0, 0), desc_pgr(d3, 0xAA, 0x5, 0xFFFFF, 1)],
                 note='page group responses')
    address = 0x4_1000_0000
    model.submit([desc_wait(0x11111111, address + 0x0, 1, 0, 0),
                  desc_wait(0x22222222, address + 0x4, 1, 1, 0),
                  desc_wait(0x33333333, address + 0x8, 1, 0, 1),
                  desc_wait(0x44444444, address + 0xC, 1, 1, 1),
                  desc_wait(0, 0, 0, 1, 0),
                  desc_wait(0, 0, 0, 0, 1),
                  desc_wait(0, 0, 0, 0, 0),
                  desc_iotlb(1, 0)], note='waits')
    model.quiet()
    model.ev_ctrl(EV_COMPLETION, complete=True)
    model.quiet()
    model.check_core()


def manual_itags(model, devices):
    """Manual completions with exact ITags: back-to-back allocations, coalesced answers, port match."""
    s = model.s
    d0, d1, d4 = devices[0], devices[1], model.device(0, 9)
    model.set_root_port(ALL, RP_AUTO, 0)
    s.cmd('MARK', a=0x17A6, note='manual ITags')
    first = model.seq
    model.submit([desc_devtlb(d0, 0x100 + i) for i in range(6)] + [desc_devtlb(d1, 0x200 + i) for i in range(3)]
                 + [desc_devtlb(d0, 0x300)], note='ten invalidations to two devices on two ports')
    model.submit([desc_wait(0xCAFE0001, model.status_address(), 1, 0, 1)], note='fenced wait')
    model.submit([desc_iotlb(2, 0x55), desc_devtlb(d4, 0x400)], note='behind the fence')
    model.quiet()
    model.complete([first + 1, first + 2, first + 3], note='one completion for three ITags')
    model.raw_completion(1, d0, 0x1, note='completer ID of port 0 on port 1: unmatched')
    model.raw_completion(0, d0 ^ 0x8, 0x1, note='unknown completer: unmatched')
    model.complete([first + 0])
    model.complete([first + 0], note='second copy: unmatched')
    model.complete([first + 6, first + 7, first + 8])
    model.quiet()
    model.submit([desc_devtlb(d0, 0x500), desc_devtlb(d0, 0x501)], note='reuse of freed ITags')
    model.quiet()
    model.complete([first + 4, first + 5, first + 9])
    model.complete([first + 11, first + 12])
    model.quiet()
    model.check_core()
    pending = [r.seq for r in model.requests.values() if r.state == 'pending']
    for seq in pending:
        model.complete([seq])
    model.set_root_port(ALL, RP_AUTO, 1)
    model.quiet()


def caches_directed(model):
    """Fills, lookups, epochs, walks, eviction, a fill racing a walk and back-to-back lookups."""
    s, rng = model.s, model.rng
    s.cmd('MARK', a=0xCAC, note='caches')
    model.lookup(0, 0x0102, ident=1, learn=True, expect=0, note='first lookup learns the epoch')
    model.lookup(1, 0x0102, pasid=0x33, ident=2, learn=True, expect=0)
    data = {}
    for i in range(4):
        sid = (0x10 + i) << 8 | 0x42
        data[sid] = rng.getrandbits(128)
        model.fill(0, sid, did=0x100 + (i % 2), data=data[sid], ident=i)
    for sid in data:
        model.lookup(0, sid, ident=5, expect=1)
    model.lookup(0, 0x5042, ident=6, expect=0, note='fifth key of the set misses')
    model.fill(0, 0x2043, did=0x100, data=rng.getrandbits(128))
    for sid in list(data)[:2]:
        data[sid] = rng.getrandbits(128)
        model.fill(0, sid, did=0x100 + (list(data).index(sid) % 2), data=data[sid], note='refill of a held key')
        model.lookup(0, sid, expect=1)
    model.fill(0, 0x6042, did=0x100, data=rng.getrandbits(128), note='fifth key evicts one way')
    model.lookup(0, 0x6042, expect=1)
    for sid in data:
        model.lookup(0, sid)
    for i in range(6):
        pasid = rng.getrandbits(20)
        model.fill(1, 0x0300 + i, did=0x300 + (i % 3), data=rng.getrandbits(128), pasid=pasid)
        model.lookup(1, 0x0300 + i, pasid=pasid, expect=1)
        data[(0x300 + i, pasid)] = pasid
    model.lookup(0, 0x1142, ident=3)
    model.fill(0, 0x6042, did=0x100, data=rng.getrandbits(128))
    model.lookup(0, 0x6042, ident=7, expect=1, note='a lookup, then a fill of the same key, then a lookup')
    model.fill(0, 0x6042, did=0x100, data=rng.getrandbits(128))
    model.lookup(0, 0x6042, ident=8, expect=1)
    stale = model.caches[0].epoch
    model.submit([desc_cc(2, 0x101)], note='domain walk of the context cache')
    for i in range(8):
        model.lookup(0, (0x10 + (i % 4)) << 8 | 0x42, ident=i, note='lookups while the walk is requested' if i == 0 else None)
    model.sync()
    for sid in data:
        if isinstance(sid, int):
            model.lookup(0, sid)
    model.fill(0, 0x1142, did=0x101, data=rng.getrandbits(128), epoch=stale, note='fill with the old epoch is dropped')
    model.lookup(0, 0x1142, expect=0)
    model.fill(0, 0x7777, did=0x5, data=rng.getrandbits(128))
    model.fill(0, 0x7778, did=0x6, data=rng.getrandbits(128))
    model.submit([desc_cc(1, 0)], note='global walk with a fill racing it')
    model.fill(0, 0x7779, did=0x5, data=rng.getrandbits(128), epoch=model.caches[0].epoch - 1)
    model.lookup(0, 0x7777)
    model.sync()
    model.lookup(0, 0x7777, expect=0)
    model.lookup(0, 0x7779, expect=0)
    model.fill(0, 0x7777, did=0x5, data=rng.getrandbits(128))
    model.fill(0, 0x7778, did=0x6, data=rng.getrandbits(128))
    model.submit([desc_cc(3, 0x6, 0x7778)], note='device walk')
    model.sync()
    model.lookup(0, 0x7777, expect=1)
    model.lookup(0, 0x7778, expect=0)
    pasids = [rng.getrandbits(20) for _ in range(3)]
    for i, pasid in enumerate(pasids):
        model.fill(1, 0x0900 + i, did=0x700, data=rng.getrandbits(128), pasid=pasid)
    model.fill(1, 0x0A00, did=0x701, data=rng.getrandbits(128), pasid=pasids[0])
    model.submit([desc_pc(3, 0x700, pasids[0])], note='PASID-selective walk')
    model.sync()
    model.lookup(1, 0x0900, pasid=pasids[0], expect=0)
    model.lookup(1, 0x0901, pasid=pasids[1], expect=1)
    model.lookup(1, 0x0A00, pasid=pasids[0], expect=1)
    model.submit([desc_pc(2, 0x700)], note='domain walk of the PASID cache')
    model.sync()
    model.lookup(1, 0x0901, pasid=pasids[1], expect=0)
    model.lookup(1, 0x0A00, pasid=pasids[0], expect=1)
    model.fill(0, 0x7777, did=0x5, data=rng.getrandbits(128))
    model.submit([desc_pc(1, 0), desc_cc(3, 0x5, 0x7777)], note='overlapping walks of both caches, then a wait')
    model.sync(lk_idle=True)
    model.lookup(0, 0x7777, expect=0)
    model.lookup(1, 0x0A00, pasid=pasids[0], expect=0)
    s.cmd('MARK', a=0xCAD, note='a walk requested during back-to-back lookups is not held off')
    model.set_root_port(ALL, RP_AUTO, 0)
    held = model.seq
    model.submit([desc_devtlb(model.device(2, 40), 0x1), desc_wait(0xCAD, model.status_address(), 1, 0, 1),
                  desc_cc(1, 0)])
    model.quiet()
    for i in range(300):
        model.lookup(0, 0x3000 + i, ident=i % 16, expect=0, walks_ahead=1, background=True)
    model.complete([held])
    s.cmd('LK_READY_FALLS', a=60, b=256)
    model.set_root_port(ALL, RP_AUTO, 1)
    model.sync()
    for i in range(16):
        model.lookup(i % 2, rng.getrandbits(16), pasid=rng.getrandbits(20), ident=i, expect=0)
    s.cmd('MARK', a=0xCAE, note='four ways of sets that differ in one address bit')
    model.submit([desc_cc(1, 0), desc_pc(1, 0)])
    model.sync()
    keys = []
    for which in (0, 1):
        for index in [0x00, 0xFF] + [1 << k for k in range(8)]:
            for way in range(4):
                if which == 0:
                    key = (((0x10 + len(keys)) << 8) | index, 0)
                else:
                    key = ((0x40 + way) << 8, (rng.getrandbits(12) << 8) | index)
                keys.append((which, key))
                model.fill(which, key[0], 0x300 + way, rng.getrandbits(128), pasid=key[1])
    for which, key in keys:
        model.lookup(which, key[0], pasid=key[1], expect=1)
    s.cmd('MARK', a=0xCAF, note='selective walks reach every way of a set')
    model.submit([desc_cc(1, 0), desc_pc(1, 0)])
    model.sync()
    for which, gran in ((0, 3), (0, 2), (1, 3), (1, 2)):
        keys = []
        for way in range(4):
            if which == 0:
                keys.append(((((0x60 + 4 * gran + way) << 8) | (0x58 + gran)), 0))
            else:
                keys.append((((0x80 + way) << 8), (way << 12) | (0x100 * gran) | 0x5C))
        dids = [0x40 + way if gran == 2 else 0x40 for way in range(4)]
        for key, did in zip(keys, dids):
            model.fill(which, key[0], did, rng.getrandbits(128), pasid=key[1])
        for way in range(4):
            if which == 0:
                desc = desc_cc(gran, dids[way], keys[way][0])
            else:
                desc = desc_pc(gran, dids[way], keys[way][1])
            model.submit([desc])
            model.sync()
            for key in keys:
                model.lookup(which, key[0], pasid=key[1])


def records_directed(model):
    """Page requests and faults with their ring writes, tails and events."""
    s = model.s
    s.cmd('MARK', a=0x9E0, note='page requests and faults')
    for i in range(6):
        port = i % 4
        model.page_request(port, model.device(port, 3), addr=0x1000 + i, group=0x100 + i, last=i % 2,
                           pasid=0x1111 * i, pasid_en=i % 2, read=1, write=(i >> 1) & 1, execute=(i >> 2) & 1,
                           priv=i % 3 == 0)
    for i in range(6):
        model.fault(i % 8, 0x1000 + i * 0x101, addr=0xF000 + i, reason=0x40 + i, pasid=0x2222 * i,
                    pasid_en=i % 2, write=i % 2, execute=(i >> 1) & 1, priv=(i >> 2) & 1)
    model.quiet()
    model.check_core()
    model.ev_ctrl(EV_PRQ, complete=True)
    model.ev_ctrl(EV_FAULT, complete=True)
    model.quiet()
    model.check_core()
    model.write_prq_head(model.prq_tail)
    model.write_flt_head(model.flt_tail)
    model.ev_ctrl(EV_PRQ, mask=1)
    for i in range(3):
        model.page_request(1, model.device(1, 5), addr=0x2000 + i, group=7, last=int(i == 2))
    model.quiet()
    model.check_core()
    model.ev_ctrl(EV_PRQ, complete=True)
    model.check_core()
    model.ev_ctrl(EV_PRQ, mask=0)
    model.quiet()
    model.check_core()
    model.ev_ctrl(EV_PRQ, complete=True)
    model.ev_ctrl(EV_FAULT, complete=True)
    model.quiet()
    s.cmd('MARK', a=0x9E1, note='records held in the buffers while memory writes wait')
    model.write_prq_head(model.prq_tail)
    model.write_flt_head(model.flt_tail)
    s.cmd('AXI_CFG', a=AXI_AWREADY, b=0)
    for i in range(40):
        port = i % 4
        model.page_request(port, model.device(port, 6 + i % 3), addr=0x3000 + i, group=0x40 + i, last=int(i % 5 == 4),
                           pasid=0x300 + i, pasid_en=i % 2, write=int(i % 3 == 1))
    for i in range(48):
        model.fault(i % 8, 0x4000 + i, addr=0x5000 + i, reason=i, pasid=0x400 + i, pasid_en=(i >> 3) % 2)
    s.cmd('WAIT', a=600)
    s.cmd('AXI_CFG', a=AXI_AWREADY, b=256)
    model.quiet()
    model.check_core()
    model.ev_ctrl(EV_PRQ, complete=True)
    model.ev_ctrl(EV_FAULT, complete=True)
    model.write_prq_head(model.prq_tail)
    model.write_flt_head(model.flt_tail)
    model.quiet()


def queue_control(model):
    """IQ_HEAD is kept while the queue runs, and IQ_EN stops and restarts the queue without loss."""
    s = model.s
    s.cmd('MARK', a=0x9C, note='queue control')
    model.write_head((model.head + 7) % model.ring_size())
    model.check(IQ_HEAD, note='a head write while the queue runs is ignored')
    s.cmd('AXI_CFG', a=AXI_READ_LATENCY, b=20, c=40)
    s.cmd('SLICE_CFG', unit=ALL, a=SL_READY, b=60)
    model.submit([desc_iotlb(2, 0x900 + i) for i in range(90)] + [desc_wait(0x9C9C, model.status_address())],
                 note='IQ_EN is cleared while these are fetched')
    s.cmd('WAIT', a=30)
    model.ctrl = 6
    model.write(CTRL, 6)
    s.cmd('WAIT', a=300)
    s.cmd('SLICE_CFG', unit=ALL, a=SL_READY, b=256)
    s.cmd('AXI_CFG', a=AXI_READ_LATENCY, b=2, c=10)
    s.cmd('WAIT', a=200)
    model.set_ctrl(7)
    model.quiet()
    model.check(IQ_HEAD)
    s.cmd('MARK', a=0x9D, note='the largest rings, stopped just before and wrapping at their ends')
    model.set_root_port(ALL, RP_AUTO, 0)
    for log2, head in ((14, 0x3FFD), (15, 0x7FFD), (15, 0x5FFD)):
        model.set_ctrl(6)
        model.config_write(IQ_SIZE, log2)
        model.write_head(head)
        model.tail = head
        model.write(IQ_TAIL, head)
        model.ring_cfg()
        model.confirmed_head = head
        model.set_ctrl(7)
        held = model.seq
        model.submit([desc_devtlb(model.device(1, 33), 0x9D), desc_wait(0x9D9C, model.status_address(), 1, 0, 1)]
                     + [desc_iotlb(3, 0x9D00 + i, 0, 0, (log2 << 16) | i) for i in range(6)]
                     + [desc_wait(0x9D9D, model.status_address())])
        model.quiet()
        model.check(IQ_HEAD, note='the head stands at the last index of the ring, behind a fenced wait')
        model.complete([held])
        model.quiet()
        model.check(IQ_HEAD)
    model.set_root_port(ALL, RP_AUTO, 1)
    model.set_ctrl(6)
    model.config_write(IQ_SIZE, 8)
    model.write_head(0)
    model.tail = 0
    model.write(IQ_TAIL, 0)
    model.ring_cfg()
    model.confirmed_head = 0
    model.set_ctrl(7)


def full_prefetch_behind_fence(model):
    """Fetching fills the prefetch buffer while decode waits at a fenced wait.

    The buffer holds 68 descriptors, four in the queue and 64 in the macro, and a burst
    needs 16 free slots, so it fills only when a 16-beat burst meets exactly 16. That
    happens when the head, the descriptors that leave the buffer before the last burst
    and 68 add up to a multiple of 16. Those descriptors are the silent waits ahead, the
    held invalidation, the fence in decode's dispatch register and the descriptor behind
    it in the decode register.
    """
    s = model.s
    s.cmd('MARK', a=0x9F, note='a full prefetch buffer behind a fenced wait')
    silent = desc_wait(0, 0, 0, 0, 0)
    ahead = (9 - model.head) % 16
    auto = model.port_auto[1]
    model.set_root_port(1, RP_AUTO, 0)
    held = model.seq
    model.submit([silent] * ahead + [desc_devtlb(model.device(1, 34), 0x9F), desc_wait(0x9F9F, 0, 0, 0, 1)]
                 + [silent] * 69, note='decode held at the fence')
    s.cmd('WAIT', a=250)
    model.complete([held])
    model.set_root_port(1, RP_AUTO, int(auto))
    model.quiet()
    model.check_core()


def slow_slices(model):
    """Each wait slot waits for each slice as the last to acknowledge.

    The first wait behind each slow slice has 34 invalidations ahead of it, so
    that slice's count passes 32 before its acknowledgments come.
    """
    s = model.s
    s.cmd('MARK', a=0x5105, note='every wait slot waits for each slice in turn')
    for slow in range(8):
        for source in range(8):
            s.cmd('SLICE_CFG', unit=source, a=SL_ACK_DELAY, b=((300 << 16) | 280) if source == slow else ((3 << 16) | 1))
        for count in (34, 1, 1, 1):
            model.submit([desc_iotlb(2, 0x5100 + slow)] * count + [desc_wait(0x5100 + slow, model.status_address())])
            model.quiet()
    s.cmd('SLICE_CFG', unit=ALL, a=SL_ACK_DELAY, b=(8 << 16) | 1)


def events_slow_writes(model):
    """Messages of all three event sources wait together for a slow write channel."""
    s = model.s
    s.cmd('MARK', a=0x9E2, note='events of every source wait for the write channel')
    for source in range(3):
        model.ev_ctrl(source, mask=0, complete=True)
    s.cmd('AXI_CFG', a=AXI_AWREADY, b=8)
    model.page_request(0, model.device(0, 9), addr=0x9E20, group=0x20)
    model.fault(4, 0x9E20, addr=0x9E30, reason=0x20)
    model.submit([desc_wait(0x9E20, model.status_address(), 1, 1, 0)])
    model.quiet()
    model.check_events()
    for source in range(3):
        model.ev_ctrl(source, complete=True)
    s.cmd('AXI_CFG', a=AXI_AWREADY, b=256)
    model.quiet()
    model.check_core()


def directed(seed):
    _, model = start('directed', seed)
    reset_values(model)
    register_access(model)
    model.setup()
    devices = [model.device(p, 2) for p in range(4)]
    queue_control(model)
    slow_slices(model)
    all_kinds(model, devices)
    manual_itags(model, devices)
    caches_directed(model)
    records_directed(model)
    events_slow_writes(model)
    full_prefetch_behind_fence(model)
    model.sync()
    return finish(model)


def random_descriptors(model, devices, dids, count):
    rng = model.rng
    descs = []
    for _ in range(count):
        kind = rng.choices(['cc', 'pc', 'iotlb', 'piotlb', 'devtlb', 'pdevtlb', 'wait', 'pgr'],
                           [2, 2, 5, 3, 10, 4, 3, 2])[0]
        did = rng.choice(dids) if rng.random() < 0.5 else rng.getrandbits(16)
        if kind == 'cc':
            gran = rng.choice([1, 2, 3]) if rng.random() < 0.15 else rng.choice([2, 3])
            descs.append(desc_cc(gran, did, rng.getrandbits(16)))
        elif kind == 'pc':
            gran = rng.choice([1, 2, 3]) if rng.random() < 0.15 else rng.choice([2, 3])
            descs.append(desc_pc(gran, did, rng.getrandbits(20)))
        elif kind == 'iotlb':
            descs.append(desc_iotlb(rng.choice([1, 2, 3]), did, rng.randint(0, 52), rng.getrandbits(1),
                                    rng.getrandbits(52)))
        elif kind == 'piotlb':
            descs.append(desc_piotlb(rng.choice([1, 3]), did, rng.getrandbits(20), rng.randint(0, 52),
                                     rng.getrandbits(1), rng.getrandbits(52)))
        elif kind == 'devtlb':
            descs.append(desc_devtlb(rng.choice(devices), rng.getrandbits(52), rng.getrandbits(1)))
        elif kind == 'pdevtlb':
            descs.append(desc_pdevtlb(rng.choice(devices), rng.getrandbits(20), rng.getrandbits(52),
                                      rng.getrandbits(1), rng.getrandbits(1)))
        elif kind == 'wait':
            descs.append(desc_wait(rng.getrandbits(32), model.status_address(), int(rng.random() < 0.8),
                                   int(rng.random() < 0.3), int(rng.random() < 0.25)))
        else:
            descs.append(desc_pgr(rng.choice(devices), rng.getrandbits(9), rng.getrandbits(4),
                                  rng.getrandbits(20), rng.getrandbits(1)))
    return descs


def answer_all(model):
    """Answer every pending request in random order, a few of one device at a time.

    Each answer that lets decode go on is followed by a barrier, so that every
    allocation sees a known set of free entries and its ITag stays exact.
    """
    rng = model.rng
    model.quiet()
    while True:
        pending = [r for r in model.requests.values() if r.state == 'pending' and not r.silent]
        if not pending:
            return
        first = rng.choice(pending)
        group = [r.seq for r in pending if r.devid == first.devid and r.port == first.port]
        rng.shuffle(group)
        before = model.seq
        model.complete(sorted(group[:rng.randint(1, 4)]))
        if model.seq != before:
            model.quiet()
        elif rng.random() < 0.3:
            model.s.cmd('WAIT', a=rng.randint(1, 60))


def random_traffic(seed):
    s, model = start('random', seed)
    rng = model.rng
    windows = rng.sample([0x00, 0x20, 0x40, 0x60, 0x80, 0xA0, 0xC0, 0xE0], 4)
    model.setup(iq_log2=rng.choice([6, 7, 8, 9]), prq_log2=6, flt_log2=6,
                buses=[w + rng.choice([0, 0x10]) for w in windows])
    s.cmd('AXI_CFG', a=AXI_READ_LATENCY, b=2, c=rng.randint(8, 60))
    s.cmd('AXI_CFG', a=AXI_ARREADY, b=rng.randint(80, 256))
    s.cmd('AXI_CFG', a=AXI_RVALID, b=rng.randint(120, 256))
    s.cmd('AXI_CFG', a=AXI_AWREADY, b=rng.randint(80, 256))
    s.cmd('AXI_CFG', a=AXI_WREADY, b=rng.randint(80, 256))
    s.cmd('AXI_CFG', a=AXI_B_LATENCY, b=1, c=rng.randint(4, 40))
    model.set_root_port(ALL, RP_DELAY, (rng.randint(40, 500) << 16) | 8)
    model.set_root_port(ALL, RP_COALESCE, 128)
    for port in range(4):
        model.set_root_port(port, RP_ATS_READY, rng.randint(64, 256))
        s.cmd('PRS_CFG', unit=port, a=rng.randint(64, 256))
    s.cmd('SLICE_CFG', unit=ALL, a=SL_READY, b=rng.randint(100, 256))
    for slice_index in range(8):
        slow = rng.choice([10, 40, 80, 300])
        s.cmd('SLICE_CFG', unit=slice_index, a=SL_ACK_DELAY, b=(slow << 16) | rng.randint(1, 8))
    devices = [model.device(p, n) for p in range(4) for n in (1, 2, 9, 17)]
    dids = [0x8000 | k for k in range(6)]
    model.lookup(0, 0x0001, learn=True)
    model.lookup(1, 0x0001, pasid=1, learn=True)
    keys = []
    for key_index in range(24):
        which = key_index % 2
        keys.append((which, rng.getrandbits(16), rng.getrandbits(20) if which else 0, rng.choice(dids)))
    records = 0
    for batch in range(26):
        manual = rng.random() < 0.35
        model.set_root_port(ALL, RP_AUTO, 0 if manual else 1)
        for which, sid, pasid, did in rng.sample(keys, 4):
            model.fill(which, sid, did, rng.getrandbits(128), pasid=pasid)
        model.submit(random_descriptors(model, devices, dids, rng.randint(20, 60)),
                     note='batch %d, %s completions' % (batch, 'script' if manual else 'automatic'))
        for _ in range(rng.randint(0, 12)):
            op = rng.random()
            if op < 0.3 and records < 40:
                port = rng.randrange(4)
                model.page_request(port, rng.choice(devices[port * 4:port * 4 + 4]), rng.getrandbits(52),
                                   rng.getrandbits(9), last=rng.getrandbits(1), pasid=rng.getrandbits(20),
                                   pasid_en=rng.getrandbits(1), read=rng.getrandbits(1), write=rng.getrandbits(1),
                                   execute=rng.getrandbits(1), priv=rng.getrandbits(1))
                records += 1
            elif op < 0.55 and records < 40:
                model.fault(rng.randrange(8), rng.getrandbits(16), rng.getrandbits(52), rng.getrandbits(8),
                            pasid=rng.getrandbits(20), pasid_en=rng.getrandbits(1), write=rng.getrandbits(1),
                            execute=rng.getrandbits(1), priv=rng.getrandbits(1))
                records += 1
            elif op < 0.85:
                which, sid, pasid, did = rng.choice(keys)
                model.lookup(which, sid, pasid=pasid, ident=rng.getrandbits(4))
            else:
                port = rng.randrange(4)
                model.raw_completion(port, model.device(port, 100 + rng.randrange(20)), rng.getrandbits(32) | 1,
                                     note='completion from a device with no invalidation')
        if manual:
            answer_all(model)
        else:
            s.cmd('WAIT', a=rng.randint(0, 400))
        if rng.random() < 0.4 or records >= 30:
            model.sync()
            for which, sid, pasid, did in rng.sample(keys, 6):
                model.lookup(which, sid, pasid=pasid)
            model.check_core()
            for source in range(3):
                model.ev_ctrl(source, complete=True)
            model.write_prq_head(model.prq_tail)
            model.write_flt_head(model.flt_tail)
            records = 0
    model.set_root_port(ALL, RP_AUTO, 1)
    model.sync()
    return finish(model)


def traffic_for_reset(model, devices, count=40):
    """Long-lived work in every unit, so that a reset lands in the middle of it."""
    s, rng = model.s, model.rng
    s.cmd('AXI_CFG', a=AXI_READ_LATENCY, b=30, c=80)
    s.cmd('AXI_CFG', a=AXI_AWREADY, b=24)
    s.cmd('AXI_CFG', a=AXI_B_LATENCY, b=10, c=60)
    model.set_root_port(ALL, RP_AUTO, 1)
    model.set_root_port(ALL, RP_DELAY, (3000 << 16) | 300)
    s.cmd('SLICE_CFG', unit=ALL, a=SL_ACK_DELAY, b=(1500 << 16) | 100)
    descs = []
    for i in range(count):
        choice = i % 5
        if choice == 0:
            descs.append(desc_iotlb(3, rng.getrandbits(16), 0, 0, rng.getrandbits(52)))
        elif choice in (1, 2):
            descs.append(desc_devtlb(rng.choice(devices), rng.getrandbits(52)))
        elif choice == 3:
            descs.append(desc_wait(rng.getrandbits(32), model.status_address(), 1, 1, 0))
        else:
            descs.append(desc_pgr(rng.choice(devices), rng.getrandbits(9)))
    model.set_root_port(0, RP_ATS_READY, 0)
    s.cmd('PRS_CFG', unit=1, a=0)
    for slice_index in range(4):
        s.cmd('SLICE_CFG', unit=slice_index, a=SL_READY, b=0)
    model.may_drop = True
    model.submit(descs, note='traffic in flight at the reset, with outputs held by their ports')
    for i in range(12):
        model.page_request(i % 4, devices[i % len(devices)], rng.getrandbits(52), i, last=i % 3 == 0)
        model.fault(i % 8, rng.getrandbits(16), rng.getrandbits(52), i)
    model.may_drop = False


def core_reset_probes(model):
    """Accesses while the core domain is in reset: core registers refuse writes and read as reset."""
    s = model.s
    model.write(EV_GROUP[2] + 0x8, 0x5A5A0001, note='a configuration register is written normally')
    model.config[EV_GROUP[2] + 0x8] = 0x5A5A0001
    model.read(EV_GROUP[2] + 0x8, 0x5A5A0001)
    model.write(IQ_TAIL, 0x33, resp=SLVERR, note='a core register answers SLVERR')
    model.write(CTRL, 0x7, resp=SLVERR)
    model.write(EV_GROUP[0] + 0xC, 0x0, resp=SLVERR)
    model.read(IQ_TAIL, 0)
    model.read(CTRL, 0)
    model.read(STATUS, 0, mask=~IQ_STOPPED)
    model.read(EV_GROUP[0] + 0xC, 1)
    model.read(UNMATCHED, 0)
    model.read(DROPPED, 0)
    for reg in (UNMATCHED, DROPPED, IQ_ERR, PRQ_TAIL, TO_INFO):
        model.write(reg, 0xFFFF, resp=ANY_RESPONSE, note='a read-only core register' if reg == UNMATCHED else None)
        model.read(reg, 0)
    s.cmd('EV_CFG', unit=2, b=model.ev_addr(2), c=model.ev_data(2))


def core_reset(seed):
    s, model = start('core_reset', seed)
    rng = model.rng
    model.setup(timeout=1, prq_log2=7, flt_log2=8)
    devices = [model.device(p, n) for p in range(4) for n in (1, 2)]
    model.lookup(0, 0x0A0B, learn=True, expect=0)
    model.lookup(1, 0x0A0B, pasid=5, learn=True, expect=0)
    model.fill(0, 0x0C0D, 0x44, rng.getrandbits(128))
    held_epoch = model.caches[0].epoch
    traffic_for_reset(model, devices)
    for i in range(6):
        model.fill(1, 0x0100 + i, 0x45, rng.getrandbits(128), pasid=i)
        model.lookup(1, 0x0100 + i, pasid=i)
    s.cmd('WAIT', a=250)
    s.cmd('RW_ASYNC', a=EV_GROUP[1] + 0xC, b=1, flags=ANY_RESPONSE, c=12,
          note='a write whose response waits while the reset reaches the register domain')
    s.cmd('WAIT', a=2)
    quarantine = model.core_reset(hold=160, probes=lambda: core_reset_probes(model), settle=False)
    s.cmd('PROBE_WRITE', a=IQ_TAIL, b=0x10, note='first write after the release')
    model.set_root_port(0, RP_ATS_READY, 256)
    s.cmd('PRS_CFG', unit=1, a=256)
    s.cmd('SLICE_CFG', unit=ALL, a=SL_READY, b=256)
    s.cmd('WAIT', a=200)
    s.cmd('EV_ZERO')
    model.write(IQ_TAIL, 0)
    model.tail = 0
    model.ring_cfg()
    model.check_core()
    model.fill(0, 0x0C0D, 0x44, rng.getrandbits(128), epoch=held_epoch, note='fill held across the reset')
    model.lookup(0, 0x0C0D, expect=0)
    model.lookup(0, 0x0A0B, expect=0)
    s.cmd('AXI_CFG', a=AXI_READ_LATENCY, b=2, c=20)
    s.cmd('AXI_CFG', a=AXI_AWREADY, b=200)
    model.set_root_port(ALL, RP_DELAY, (200 << 16) | 20)
    s.cmd('SLICE_CFG', unit=ALL, a=SL_ACK_DELAY, b=(40 << 16) | 1)
    for source in range(3):
        model.ev_ctrl(source, mask=0)
    model.set_ctrl(7)
    model.counter_snapshot()
    model.submit([desc_devtlb(devices[0], 0x1), desc_iotlb(1, 0), desc_wait(0x600D, model.status_address())],
                 note='work held by the quarantine')
    model.wait_count(CNT_ATS, 1, timeout=quarantine + 3000, note='first ATS request after the quarantine')
    model.quiet()
    for i in range(4):
        model.page_request(i, devices[2 * i], 0x77 + i, i, last=1)
        model.fault(i, 0x99, 0x55, i)
    model.sync()
    model.check_core()
    s.cmd('MARK', a=0xC1B, note='record buffers filled after a core reset')
    model.write_prq_head(model.prq_tail)
    model.write_flt_head(model.flt_tail)
    s.cmd('AXI_CFG', a=AXI_AWREADY, b=0)
    for i in range(70):
        model.page_request(i % 4, devices[(2 * i) % 8], 0xC100 + i, i, pasid=i, pasid_en=i % 2)
    for i in range(140):
        model.fault(i % 8, 0xC1 + i, 0xC200 + i, i % 256, pasid=i, pasid_en=(i >> 3) % 2)
    s.cmd('WAIT', a=800)
    s.cmd('AXI_CFG', a=AXI_AWREADY, b=200)
    model.quiet()
    model.check_core()
    for source in range(3):
        model.ev_ctrl(source, complete=True)
    for k, delay in enumerate((20, 47, 71, 95)):
        s.cmd('MARK', a=0xC2 + k, note='a core reset during a burst of fetches, %d cycles in' % delay)
        s.cmd('AXI_CFG', a=AXI_READ_LATENCY, b=40, c=90)
        for i in range(200):
            model.lookup(i % 2, 0xC200 + 8 * k + i, pasid=i, ident=i % 16, expect=0, walks_ahead=1, background=True,
                         note='lookups in flight when the reset comes, answered or dropped, never during it' if i == 0 else None)
        model.may_drop = True
        model.submit([desc_iotlb(3, i, 0, 0, i) for i in range(100)])
        model.may_drop = False
        s.cmd('WAIT', a=delay)
        model.core_reset(hold=100)
        s.cmd('WAIT', a=200)
        s.cmd('EV_ZERO')
        s.cmd('AXI_CFG', a=AXI_READ_LATENCY, b=2, c=10)
        model.ring_cfg()
        model.check_core()
        for source in range(3):
            model.ev_ctrl(source, mask=0)
        model.set_ctrl(7)
        model.submit([desc_pgr(devices[(i + k) % 8], 0x40 * k + i, i % 16) for i in range(8)],
                     note='the ring is written again; beats of the reads before the reset must not be decoded')
        model.quiet()
    model.submit([desc_iotlb(3, 0x777, 1, 0, 0x1000 + i) for i in range(10)] + [desc_wait(0xD0, model.status_address())])
    model.sync()
    return finish(model)


def lite_reset(seed):
    s, model = start('lite_reset', seed)
    rng = model.rng
    model.setup()
    devices = [model.device(p, n) for p in range(4) for n in (1, 2)]
    model.lookup(0, 0x0A0B, learn=True, expect=0)
    model.lookup(1, 0x0A0B, pasid=5, learn=True, expect=0)
    model.set_root_port(ALL, RP_AUTO, 1)
    model.set_root_port(ALL, RP_DELAY, (1500 << 16) | 800)
    batch = []
    for i in range(24):
        batch.append(desc_devtlb(devices[i % 8], rng.getrandbits(52)))
        if i % 6 == 5:
            batch.append(desc_wait(rng.getrandbits(32), model.status_address(), 1, 0, 0))
    model.counter_snapshot()
    for i in range(8):
        model.page_request(i % 4, devices[i], 0x100 + i, i)
    s.cmd('MARK', a=0x1E3, note='fault ring filled past its end, so the reset has a tail, drops and FLTO to clear')
    for i in range(66):
        model.fault(5, 0x0F00 + i, 0xF000 + i, i)
    model.submit(batch, note='decoded work that must complete across the reset')
    model.wait_count(CNT_ATS, 24)
    model.wait_count(CNT_PRQREC, 8)
    model.wait_count(CNT_FLTREC, 63)
    s.cmd('AXI_CFG', a=AXI_READ_LATENCY, b=40, c=80)
    s.cmd('SLICE_CFG', unit=ALL, a=SL_READY, b=40)
    model.may_drop = True
    model.submit([desc_iotlb(3, i, 0, 0, i) for i in range(120)], note='fetches in flight at the reset')
    model.may_drop = False
    s.cmd('WAIT', a=60)
    s.cmd('RESET_ASSERT', unit=RESET_LITE, note='register-domain reset')
    s.cmd('WAIT', a=12)
    s.cmd('RW_ASYNC', a=EV_GROUP[1] + 0x8, b=0x13572468, note='write presented during the reset')
    s.cmd('WAIT', a=40)
    s.cmd('RESET_RELEASE', unit=RESET_LITE)
    s.cmd('LITE_SYNC')
    s.cmd('EV_ZERO')
    model.lite_clear()
    model.config[EV_GROUP[1] + 0x8] = 0x13572468
    model.check(EV_GROUP[1] + 0x8)
    for reg in sorted(CONFIG_MASKS):
        if reg != EV_GROUP[1] + 0x8:
            model.check(reg)
    model.check_core()
    s.cmd('SLICE_CFG', unit=ALL, a=SL_READY, b=256)
    s.cmd('AXI_CFG', a=AXI_READ_LATENCY, b=2, c=10)
    for i in range(3):
        model.page_request(i, devices[2 * i], 0x200 + i, 0x20 + i, last=1, note='dropped while PRQ_EN is 0')
    model.quiet()
    model.check_core()
    model.setup(enable=False)
    model.write_head(0)
    model.tail = 0
    model.write(IQ_TAIL, 0)
    for source in range(3):
        model.ev_ctrl(source, mask=0)
    model.set_ctrl(7)
    model.ring_cfg()
    model.submit([desc_devtlb(devices[1], 0x42), desc_iotlb(2, 0x9), desc_pgr(devices[3], 0x17)], note='after the reset')
    for i in range(4):
        model.page_request(i, devices[2 * i], 0x300 + i, 0x30 + i)
        model.fault(i + 4, 0x4444, 0x300 + i, 0x12)
    model.sync()
    model.quiet()
    model.check_core()
    s.cmd('MARK', a=0x1E5, note='records buffered at a register-domain reset are dropped; the one being written is not')
    model.write_prq_head(model.prq_tail)
    s.cmd('AXI_CFG', a=AXI_AWREADY, b=0)
    model.page_request(0, devices[0], 0x1E50, 0x150)
    model.may_drop = True
    model.page_request(0, devices[0], 0x1E51, 0x151, note='written or dropped: the interface does not say')
    model.may_drop = False
    for i in range(2, 8):
        s.cmd('PRQ', unit=0, a=devices[0] | (1 << 17), b=0x1E50 + i, c=0, d=0x150 + i)
    model.write_flt_head(model.flt_tail)
    model.may_drop = True
    model.fault(3, 0x1E60, 0x1E60, 0x60, note='written or dropped: the interface does not say')
    model.may_drop = False
    for i in range(1, 8):
        s.cmd('FLT', unit=3, a=(0x1E60 + i) | (0x60 << 24), b=0x1E60 + i, c=0)
    s.cmd('WAIT', a=200)
    s.cmd('RESET_ASSERT', unit=RESET_LITE)
    s.cmd('WAIT', a=40)
    s.cmd('RESET_RELEASE', unit=RESET_LITE)
    s.cmd('LITE_SYNC')
    s.cmd('WAIT', a=60)
    s.cmd('AXI_CFG', a=AXI_AWREADY, b=256)
    s.cmd('WAIT', a=400)
    model.quiet()
    model.lite_clear()
    s.cmd('EV_ZERO')
    s.cmd('AXI_CFG', a=AXI_AWREADY, b=128)
    for k, delay in enumerate((50, 57, 50, 57)):
        kind = 'page requests' if k < 2 else 'faults'
        s.cmd('MARK', a=0x1E6 + k, note='a register-domain reset while %s stream to memory' % kind)
        model.setup(prq_log2=7, flt_log2=7, enable=False)
        model.set_ctrl(6)
        model.may_drop = True
        for i in range(40):
            if k < 2:
                model.page_request(i % 4, devices[2 * (i % 4)], 0x1E600 + i, i)
            else:
                model.fault(i % 8, 0x1E60 + i, 0x1E600 + i, i)
        model.may_drop = False
        s.cmd('WAIT', a=delay)
        s.cmd('RESET_ASSERT', unit=RESET_LITE)
        s.cmd('WAIT', a=40)
        s.cmd('RESET_RELEASE', unit=RESET_LITE)
        s.cmd('LITE_SYNC')
        model.lite_clear()
        model.quiet()
        s.cmd('EV_ZERO')
        model.check_core(skip=(PRQ_TAIL, FLT_TAIL))
    s.cmd('AXI_CFG', a=AXI_AWREADY, b=256)
    s.cmd('END')
    return s


def joint_reset(seed):
    s, model = start('joint_reset', seed)
    rng = model.rng
    model.setup()
    devices = [model.device(p, n) for p in range(4) for n in (1, 2)]
    model.lookup(0, 0x0A0B, learn=True, expect=0)
    model.lookup(1, 0x0A0B, pasid=5, learn=True, expect=0)
    model.fill(0, 0x0C0D, 0x44, rng.getrandbits(128))
    traffic_for_reset(model, devices)
    s.cmd('WAIT', a=300)
    s.cmd('RESET_ASSERT', unit=RESET_JOINT, note='joint reset')
    s.cmd('WAIT', a=4)
    s.cmd('RW_ASYNC', a=EV_GROUP[0] + 0x8, b=0x2468ACE0, note='write presented during the reset')
    s.cmd('WAIT', a=60)
    s.cmd('RESET_RELEASE', unit=RESET_JOINT)
    s.cmd('LITE_SYNC')
    model.power_on()
    model.set_root_port(0, RP_ATS_READY, 256)
    s.cmd('PRS_CFG', unit=1, a=256)
    s.cmd('SLICE_CFG', unit=ALL, a=SL_READY, b=256)
    model.config[EV_GROUP[0] + 0x8] = 0x2468ACE0
    model.check(EV_GROUP[0] + 0x8)
    model.config_write(EV_GROUP[0] + 0x8, 0)
    s.cmd('EV_ZERO')
    reset_values(model, note='register reset values after the joint reset')
    model.setup()
    model.lookup(0, 0x0C0D, learn=True, expect=0, note='cache empty, epoch learnt again')
    model.lookup(1, 0x0A0B, pasid=5, learn=True, expect=0)
    s.cmd('AXI_CFG', a=AXI_READ_LATENCY, b=2, c=20)
    s.cmd('AXI_CFG', a=AXI_AWREADY, b=200)
    model.set_root_port(ALL, RP_DELAY, (200 << 16) | 20)
    s.cmd('SLICE_CFG', unit=ALL, a=SL_ACK_DELAY, b=(40 << 16) | 1)
    model.counter_snapshot()
    model.submit([desc_devtlb(devices[0], 0x1), desc_iotlb(1, 0), desc_pgr(devices[5], 3)],
                 note='no quarantine after a joint reset')
    model.wait_count(CNT_ATS, 1, timeout=4000)
    for i in range(4):
        model.page_request(i, devices[2 * i], 0x77 + i, i, last=1)
        model.fault(i, 0x99, 0x55, i)
    model.fill(0, 0x0C0D, 0x44, rng.getrandbits(128))
    model.lookup(0, 0x0C0D, expect=1)
    model.sync()
    s.cmd('MARK', a=0x1A, note='second joint reset with the queue idle, then an access at once')
    s.cmd('RESET', unit=RESET_JOINT, a=40)
    model.power_on()
    s.cmd('EV_ZERO')
    model.check(ATS_TIMEOUT)
    model.check(ID)
    model.setup()
    model.lookup(0, 0x0C0D, learn=True, expect=0)
    model.submit([desc_iotlb(2, 3)])
    model.sync()
    test_mode_resets(model)
    return finish(model)


def test_mode_resets(model):
    """In test mode each raw reset acts at once, and the register domain runs on clk.

    The registers are read in functional mode afterwards. A reset of one cycle
    must act whatever the phase of the divided clock, so the register-domain
    reset is given twice, one clk edge apart. The core reset comes with
    ATS_TIMEOUT at 63, so its quarantine lasts 128 ticks, and an IOTLB
    invalidation must not leave within the first tick.
    """
    s = model.s
    s.cmd('MARK', a=0x7E0, note='test mode entered and left with both resets high')
    model.set_root_port(ALL, RP_AUTO, 1)
    model.submit([desc_iotlb(1, 0x7E), desc_wait(0x7E0, model.status_address())])
    model.quiet()
    s.cmd('TEST_MODE', unit=1)
    s.cmd('WAIT', a=24)
    s.cmd('TEST_MODE', unit=0)
    model.check_config()
    model.check_core()
    s.cmd('MARK', a=0x7E1, note='a core reset of one cycle in test mode, with the longest quarantine but one')
    model.config_write(ATS_TIMEOUT, 63)
    s.cmd('TEST_MODE', unit=1)
    s.cmd('RESET', unit=RESET_CORE, a=1, b=2 * (model.timeout_units() + 1) * 4096)
    s.cmd('WAIT', a=24)
    s.cmd('TEST_MODE', unit=0)
    s.cmd('WAIT', a=40)
    s.cmd('EV_ZERO')
    model.core_clear()
    for cache in model.caches:
        cache.clear()
        cache.epoch = (cache.epoch + 1) & 0xFF
        cache.epoch_low = cache.epoch
    model.ring_cfg()
    model.check_core()
    model.set_ctrl(7)
    model.may_drop = True
    model.submit([desc_iotlb(2, 0x7E1)], note='held by the quarantine of 128 ticks, and dropped by the resets below')
    model.may_drop = False
    s.cmd('WAIT', a=4400)
    for offset in range(2):
        s.cmd('MARK', a=0x7E2 + offset, note='a register-domain reset of one cycle in test mode')
        model.config_write(IQ_BASE_LO, 0x7E00_0000 + (offset << 12))
        model.config_write(EV_GROUP[2] + 0x8, 0x7E7E_0000 + offset)
        model.config_write(ATS_TIMEOUT, 5 + offset)
        s.cmd('TEST_MODE', unit=1)
        s.cmd('WAIT', a=8 + offset)
        s.cmd('RESET', unit=RESET_LITE, a=1)
        s.cmd('WAIT', a=24)
        s.cmd('TEST_MODE', unit=0)
        s.cmd('WAIT', a=40)
        model.lite_clear()
        s.cmd('EV_ZERO')
        model.ring_cfg()
        s.cmd('CFG', unit=CFG_ATS_TIMEOUT, a=model.timeout_units())
        model.check_config()
        model.check_core()
    s.cmd('MARK', a=0x7E4, note='joint reset back to functional work')
    s.cmd('RESET', unit=RESET_JOINT, a=40)
    model.power_on()
    s.cmd('EV_ZERO')
    model.setup()
    model.submit([desc_iotlb(2, 0x7E4)])
    model.sync()


def errors(seed):
    s, model = start('errors', seed)
    rng = model.rng
    model.setup()
    devices = [model.device(p, 2) for p in range(4)]

    def expect_stop(note):
        model.quiet(note=note)
        model.check_core()

    def fix_and_restart(replacement, bit):
        model.store(model.head, replacement)
        model.ev_ctrl(EV_FAULT, complete=True)
        model.clear_status(bit)
        model.quiet()

    s.cmd('MARK', a=0xE1, note='unknown types')
    for kind in (0x0, 0x4, 0xA, 0xB, 0xC, 0xD, 0xE, 0xF):
        model.submit([desc_iotlb(1, 0), kind | (rng.getrandbits(252) << 4), desc_iotlb(2, kind)],
                     note='unknown type %x' % kind)
        expect_stop('stopped at the unknown descriptor')
        fix_and_restart(desc_iotlb(3, 0x10 + kind, 0, 0, kind), IQE)
    s.cmd('MARK', a=0xE7, note='a stopped queue restarts from a head that software moves past the error')
    model.submit([desc_iotlb(1, 0), 0xB, desc_iotlb(2, 0xE7)])
    expect_stop('stopped at the unknown descriptor')
    model.write_head((model.head + 1) % model.ring_size())
    model.check(IQ_HEAD)
    model.ev_ctrl(EV_FAULT, complete=True)
    model.clear_status(IQE)
    model.quiet()
    model.check_core()
    s.cmd('MARK', a=0xE2, note='malformed descriptors')
    malformed = [desc_cc(0, 1), desc_pc(0, 1), desc_iotlb(0, 1), desc_iotlb(3, 1, am=53), desc_iotlb(3, 1, am=63),
                 desc_piotlb(0, 1, 2), desc_piotlb(2, 1, 2), desc_piotlb(3, 1, 2, am=60)]
    for desc in malformed:
        model.submit([desc_wait(1, model.status_address()), desc, desc_iotlb(2, 0x77)])
        expect_stop('stopped at the malformed descriptor')
        fix_and_restart(desc_iotlb(1, 0), IQE)
    s.cmd('MARK', a=0xE3, note='device on no root port')
    model.set_root_port(ALL, RP_AUTO, 1)
    for desc in (desc_devtlb(0x0508, 1), desc_pdevtlb(0xFF08, 1, 2), desc_pgr(0x9001, 1), desc_devtlb(0x2F01, 5)):
        model.submit([desc_devtlb(devices[1], 7), desc])
        expect_stop('stopped at the device on no root port')
        fix_and_restart(desc_devtlb(devices[2], 9), IQE)
    model.config_write(RP_BUS[2], (0x5F << 8) | 0x50)
    model.submit([desc_devtlb(0x5508, 1)], note='range of a disabled port')
    expect_stop('disabled range')
    model.config_write(RP_BUS[2], (1 << 31) | (0x5F << 8) | 0x50)
    fix_and_restart(desc_devtlb(0x5508, 9), IQE)
    model.config_write(RP_BUS[1], (1 << 31) | (0x3F << 8) | 0x18)
    model.submit([desc_devtlb(0x1A08, 3), desc_pgr(0x1A08, 4), desc_devtlb(0x2008, 5)],
                 note='overlapping ranges: the lowest port takes the bus')
    model.quiet()
    model.config_write(RP_BUS[1], (1 << 31) | (0x3F << 8) | 0x30)
    for k, latency in enumerate((150, 260, 330, 410)):
        s.cmd('MARK', a=0xE80 + k, note='a restart while reads issued before the error are still in flight')
        s.cmd('AXI_CFG', a=AXI_READ_LATENCY, b=latency - 40, c=latency)
        model.submit([desc_iotlb(1, 0), 0xD | (k << 8)] + [desc_iotlb(2, 0xE800 + 0x100 * k + i) for i in range(70)])
        s.cmd('RPOLL', a=STATUS, b=IQE, c=IQE, d=20000)
        s.cmd('AXI_CFG', a=AXI_READ_LATENCY, b=2, c=20)
        model.store(model.head, desc_iotlb(3, 0xE8, 0, 0, k))
        model.ev_ctrl(EV_FAULT, complete=True)
        model.clear_status(IQE)
        model.quiet()
        model.check_core()
    s.cmd('MARK', a=0xE5, note='fetch error')
    first = model.tail
    descs = [desc_iotlb(2, i) for i in range(6)]
    bad = (first + 3) % model.ring_size()
    address = model.base(IQ_BASE_LO) + 32 * bad
    s.cmd('AXI_ERR', unit=0, a=2, b=address, c=address + 32)
    model.fetch_errors = {bad}
    model.submit(descs, note='the fourth descriptor comes with SLVERR')
    expect_stop('stopped at the fetch error')
    s.cmd('AXI_ERR', unit=0, a=0, b=0, c=0)
    model.fetch_errors = set()
    model.ev_ctrl(EV_FAULT, complete=True)
    model.clear_status(IFE, note='the descriptor is fetched again')
    model.quiet()
    model.check_core()
    address = model.base(IQ_BASE_LO) + 32 * ((model.tail + 2) % model.ring_size())
    s.cmd('AXI_ERR', unit=0, a=3, b=address, c=address + 32)
    model.fetch_errors = {(model.tail + 2) % model.ring_size()}
    model.submit([desc_iotlb(2, 0x40 + i) for i in range(4)], note='DECERR')
    expect_stop('stopped at DECERR')
    s.cmd('AXI_ERR', unit=0, a=0, b=0, c=0)
    model.fetch_errors = set()
    model.ev_ctrl(EV_FAULT, complete=True)
    model.clear_status(IFE)
    model.quiet()
    s.cmd('MARK', a=0xE6, note='write error on a status write')
    address = model.status_address()
    s.cmd('AXI_ERR', unit=1, a=2, b=address, c=address + 4)
    model.submit([desc_wait(0xBAD, address), desc_iotlb(1, 0), desc_wait(0x600D, model.status_address())])
    model.status |= WRE
    model.quiet()
    model.check_core()
    s.cmd('AXI_ERR', unit=1, a=0, b=0, c=0)
    model.clear_status(WRE)
    model.check_core()
    model.ev_ctrl(EV_FAULT, complete=True)
    model.ev_ctrl(EV_COMPLETION, complete=True)
    reserved_bit_errors(model)
    stopped_at_errors(model)
    model.sync()
    return finish(model)


def stopped_at_errors(model, rounds=48):
    """STATUS read back to back until the error shows, and beside the write that clears it.

    The bench holds IQ_STOPPED to IQE, ITE and IFE in every STATUS read. Here the error
    descriptor follows 0 to 3 good ones, the polling starts 0 to 2 cycles after the tail write,
    and the read beside the clearing write is taken 0 to 2 clk_lite cycles after that write, so
    the reads meet the error bits on both phases of clk_lite. Reads of 24 to 48 cycles hold the
    error back until the polling has started.
    """
    s, rng = model.s, model.rng
    unknown = (0x0, 0x4, 0xA, 0xB, 0xC, 0xD, 0xE, 0xF)
    malformed = [desc_cc(0, 3), desc_pc(0, 3), desc_iotlb(0, 3), desc_iotlb(3, 3, am=53), desc_piotlb(0, 3, 4),
                 desc_piotlb(2, 3, 4), desc_piotlb(3, 3, 4, am=60)]
    reserved = [bit for bit in range(256) if (reserved_mask(0x2) >> bit) & 1]
    s.cmd('AXI_CFG', a=AXI_READ_LATENCY, b=24, c=48)
    for mark, cause in ((0xED1, CAUSE_UNKNOWN), (0xED2, CAUSE_MALFORMED), (0xED6, CAUSE_RESERVED),
                        (0xED4, CAUSE_FETCH)):
        s.cmd('MARK', a=mark, note='IQ_STOPPED read with the error bit, cause %d' % cause)
        bit = IFE if cause == CAUSE_FETCH else IQE
        for r in range(rounds):
            before = [desc_iotlb(2, 0xED00 + i) for i in range(r % 4)]
            index = (model.tail + len(before)) % model.ring_size()
            if cause == CAUSE_UNKNOWN:
                bad = unknown[r % len(unknown)] | (rng.getrandbits(252) << 4)
            elif cause == CAUSE_MALFORMED:
                bad = malformed[r % len(malformed)]
            elif cause == CAUSE_RESERVED:
                bad = desc_iotlb(2, 0xED6) | (1 << rng.choice(reserved))
            else:
                bad = desc_iotlb(2, 0xED4, 0, 0, r)
                address = model.base(IQ_BASE_LO) + 32 * index
                s.cmd('AXI_ERR', unit=0, a=2 + r % 2, b=address, c=address + 32)
                model.fetch_errors = {index}
            model.submit(before + [bad])
            if (r // 4) % 3:
                s.cmd('WAIT', a=(r // 4) % 3)
            s.cmd('RPOLL', a=STATUS, b=bit, c=bit, d=2000)
            if cause == CAUSE_FETCH:
                s.cmd('AXI_ERR', unit=0, a=0, b=0, c=0)
                model.fetch_errors = set()
            else:
                model.store(model.head, desc_iotlb(3, 0xED, 0, 0, r))
            model.ev_ctrl(EV_FAULT, complete=True)
            model.clear_status(bit, watch=r % 3)
            model.quiet()
            model.check(STATUS)
    s.cmd('AXI_CFG', a=AXI_READ_LATENCY, b=2, c=20)


def reserved_bit_errors(model):
    """One reserved bit in each half of each known type, and the causes ranked around cause 6."""
    s, rng = model.s, model.rng
    devices = [model.device(p, 5) for p in range(4)]
    context_sid = 0x2A11
    pasid_sid, pasid = 0x2B12, rng.getrandbits(20)
    numbers = itertools.count()

    def stop_and_check(note):
        model.quiet(note=note)
        model.check_core()

    def restart(note):
        model.ev_ctrl(EV_FAULT, complete=True)
        model.clear_status(IQE, note=note)
        model.sync()
        model.check(STATUS)
        model.check(IQ_HEAD)

    def submit_around(desc, note):
        number = next(numbers)
        before = [desc_iotlb(2, 0xE900 + number), desc_devtlb(devices[number % 4], 0xE900 + number)]
        after = [desc_iotlb(3, 0xE980 + number, 0, 0, number)]
        model.submit(before + [desc] + after, note=note)

    s.cmd('MARK', a=0xE9, note='reserved bits')
    model.lookup(0, context_sid, learn=True, expect=0, note='learn the epochs before the cache descriptors')
    model.lookup(1, pasid_sid, pasid=pasid, learn=True, expect=0)
    cases = [
        (desc_cc(1, 0x2A, context_sid), 48, 255),
        (desc_iotlb(3, 0x2B, am=2, ih=1, addr=rng.getrandbits(52) & ~3), 71, 128),
        (desc_devtlb(devices[1], rng.getrandbits(52), size=1), 65, 140),
        (desc_wait(0xE95, model.status_address(), status_write=1, event=1), 7, 128),
        (desc_piotlb(3, 0x2C, rng.getrandbits(20), am=1, ih=1, addr=rng.getrandbits(52) & ~1), 52, 200),
        (desc_pc(3, 0x2D, pasid), 15, 128),
        (desc_pdevtlb(devices[2], rng.getrandbits(20), rng.getrandbits(52), size=1, global_bit=1), 5, 255),
        (desc_pgr(devices[3], 0x1A5, code=0xF, pasid=rng.getrandbits(20), pasid_present=1), 53, 191),
    ]
    for desc, low_bit, high_bit in cases:
        kind = desc & 0xF
        for bit, fix in ((low_bit, True), (high_bit, False)):
            assert (reserved_mask(kind) >> bit) & 1 and (bit < 128) == fix
            if kind == 0x1:
                model.fill(0, context_sid, did=0x2A, data=rng.getrandbits(128))
            if kind == 0x7:
                model.fill(1, pasid_sid, did=0x2D, data=rng.getrandbits(128), pasid=pasid)
            submit_around(desc | (1 << bit), note='type %x with reserved bit %d' % (kind, bit))
            stop_and_check('stopped at the reserved bit, cause 6')
            if kind == 0x1:
                model.lookup(0, context_sid, expect=1, note='no walk')
            if kind == 0x7:
                model.lookup(1, pasid_sid, pasid=pasid, expect=1, note='no walk')
            if fix:
                model.store(model.head, desc)
                restart('the bit is cleared in memory and the descriptor is carried out')
            else:
                model.write_head((model.head + 1) % model.ring_size())
                model.check(IQ_HEAD)
                restart('software skips the descriptor')
            if kind == 0x1:
                model.lookup(0, context_sid, expect=0 if fix else 1)
            if kind == 0x7:
                model.lookup(1, pasid_sid, pasid=pasid, expect=0 if fix else 1)
            if kind == 0x5:
                model.ev_ctrl(EV_COMPLETION, complete=True)

    s.cmd('MARK', a=0xEA, note='a fenced wait with a reserved bit takes no wait slot')
    model.set_root_port(1, RP_AUTO, 0)
    held = model.seq
    fenced = desc_wait(0xEA5, model.status_address(), status_write=1, event=1, fence=1)
    model.submit([desc_devtlb(devices[1], 0xEA0), desc_devtlb(devices[1], 0xEA1), fenced | (1 << 64),
                  desc_iotlb(2, 0xEA)], note='bit 64 set, older invalidations still outstanding')
    stop_and_check('stopped at the fenced wait, cause 6')
    model.complete([held])
    model.complete([held + 1], note='a wait in a slot would retire now, and none does')
    model.quiet()
    model.check_core()
    model.store(model.head, fenced)
    restart('the bit is cleared in memory, and the wait retires at once')
    model.check_events()
    model.ev_ctrl(EV_COMPLETION, complete=True)
    model.set_root_port(1, RP_AUTO, 1)

    s.cmd('MARK', a=0xEB, note='causes ranked around a reserved bit')
    ranked = [
        (0x4 | (1 << 7) | (1 << 140), 'unknown type 4 with bits 7 and 140, cause 1'),
        (0xF | (1 << 255), 'unknown type f with bit 255, cause 1'),
        (desc_cc(0, 1) | (1 << 255), 'granularity 0 and bit 255, cause 6'),
        (desc_pc(0, 1) | (1 << 52), 'granularity 0 and bit 52, cause 6'),
        (desc_iotlb(0, 1) | (1 << 32), 'granularity 0 and bit 32, cause 6'),
        (desc_iotlb(3, 1, am=60) | (1 << 200), 'address mask 60 and bit 200, cause 6'),
        (desc_piotlb(2, 1, 2) | (1 << 75), 'granularity 2 and bit 75, cause 6'),
        (desc_devtlb(0x0508, 1) | (1 << 140), 'device on no root port and bit 140, cause 6'),
        (desc_pdevtlb(0xFF08, 1, 2) | (1 << 63), 'device on no root port and bit 63, cause 6'),
        (desc_pgr(0x9001, 1) | (1 << 59), 'device on no root port and bit 59, cause 6'),
    ]
    for desc, note in ranked:
        submit_around(desc, note=note)
        stop_and_check(note)
        model.store(model.head, desc_iotlb(1, 0))
        restart('replaced by a global IOTLB invalidation')

    s.cmd('MARK', a=0xEC, note='a fetch error ranks above a reserved bit')
    bad = (model.tail + 2) % model.ring_size()
    address = model.base(IQ_BASE_LO) + 32 * bad
    s.cmd('AXI_ERR', unit=0, a=2, b=address, c=address + 32)
    model.fetch_errors = {bad}
    submit_around(desc_iotlb(2, 0xEC) | (1 << 33), note='bit 33 set, read with SLVERR')
    stop_and_check('stopped at the fetch error, cause 4')
    s.cmd('AXI_ERR', unit=0, a=0, b=0, c=0)
    model.fetch_errors = set()
    model.ev_ctrl(EV_FAULT, complete=True)
    model.clear_status(IFE, note='fetched again without the error, the reserved bit stops it')
    stop_and_check('stopped at the reserved bit, cause 6')
    model.store(model.head, desc_iotlb(2, 0xEC))
    restart('the bit is cleared in memory')


def overflow(seed):
    s, model = start('overflow', seed)
    model.setup(prq_log2=4, flt_log2=4)
    s.cmd('MARK', a=0x0F1, note='page request ring full')
    device = model.device(0, 4)
    for i in range(20):
        model.page_request(0, device, 0x4000 + i, group=i, last=int(i % 3 == 2), pasid=i, pasid_en=i % 2)
    model.quiet()
    model.check_core()
    model.write_prq_head(8)
    model.ev_ctrl(EV_PRQ, complete=True)
    for i in range(7):
        model.page_request(i % 4, model.device(i % 4, 4), 0x5000 + i, group=0x80 + i, last=1)
    model.quiet()
    for i in range(3):
        model.page_request(2, model.device(2, 5), 0x5100 + i, group=0x90 + i, last=1)
    model.quiet()
    model.check_core()
    model.clear_status(PRO)
    model.write_prq_head(model.prq_tail)
    s.cmd('MARK', a=0x0F2, note='fault ring full')
    for i in range(20):
        model.fault(2, 0x2000 + i, 0x6000 + i, i)
    model.quiet()
    model.check_core()
    model.write_flt_head(model.flt_tail)
    model.clear_status(FLTO)
    model.ev_ctrl(EV_FAULT, complete=True)
    model.ev_ctrl(EV_PRQ, complete=True)
    s.cmd('MARK', a=0x0F3, note='rings disabled, automatic responses held by the ports')
    model.set_ctrl(1)
    for port in range(4):
        s.cmd('PRS_CFG', unit=port, a=0)
    for i in range(8):
        port = i % 4
        model.page_request(port, model.device(port, 4 + i), 0x7000 + i, group=0x10 + i, last=1, pasid=0x700 + i,
                           pasid_en=i % 2)
        model.fault(5, 0x3000, 0x7000 + i, 1)
    for i in range(8):
        port = i % 4
        model.page_request(port, model.device(port, 40 + i), 0x7100 + i, group=0x1F0 + i, last=0,
                           pasid=0xFFFFF - i, pasid_en=1)
    s.cmd('WAIT', a=300)
    for port in range(4):
        s.cmd('PRS_CFG', unit=port, a=256)
    model.quiet()
    model.check_core()
    model.set_ctrl(7)
    s.cmd('MARK', a=0x0F4, note='thirty-three invalidations to one device and a wait behind them')
    model.set_root_port(ALL, RP_AUTO, 0)
    device = model.device(1, 6)
    first = model.seq
    model.submit([desc_devtlb(device, 0x100 + i) for i in range(33)]
                 + [desc_wait(0x0033, model.status_address(), 1, 0, 1), desc_iotlb(2, 0x33)])
    model.quiet()
    s.cmd('WAIT', a=300)
    model.complete([first + 5])
    s.cmd('WAIT', a=100)
    model.complete([first + i for i in range(8) if i != 5])
    model.complete([first + i for i in range(8, 16)])
    model.complete([first + i for i in range(16, 24)])
    model.complete([first + i for i in range(24, 32)])
    s.cmd('WAIT', a=500)
    model.complete([first + 32])
    model.quiet()
    model.check_core()
    s.cmd('MARK', a=0x0F5, note='four wait slots busy')
    base = model.seq
    descs = []
    for i in range(5):
        descs.append(desc_devtlb(model.device(i % 4, 20 + i), 0x900 + i))
        descs.append(desc_wait(0x5000 + i, model.status_address(), 1, 0, 0))
    descs.append(desc_iotlb(1, 0))
    model.submit(descs)
    s.cmd('WAIT', a=400)
    model.complete([base + 3])
    model.complete([base + 2])
    s.cmd('WAIT', a=200)
    model.complete([base + 0])
    s.cmd('WAIT', a=200)
    model.complete([base + 4])
    s.cmd('WAIT', a=100)
    model.complete([base + 1])
    model.quiet()
    model.check_core()
    for port, complement in [(p, c) for p in range(4) for c in (0, 0xFFFF)]:
        crowd = [devid ^ complement for devid in (0x0001, 0xFFFE, 0x55AA, 0xAA55, 0x0FF0)]
        s.cmd('MARK', a=0x0F60 + port, note='a full scoreboard, every entry on port %d, all buses' % port)
        for other in range(4):
            model.config_write(RP_BUS[other], (1 << 31) | 0xFF00 if other == port else 0)
        base = model.seq
        model.predict(True)
        if complement:
            # Bursts of 16 for one device, each taken by the port before the next, so that every pick
            # but a burst's first comes in the cycle after one for the same device
            order = [(i // 16) % 5 for i in range(160)]
            for burst in range(10):
                model.submit([desc_devtlb(crowd[order[i]], 0xF600 + i) for i in range(16 * burst, 16 * burst + 16)])
                s.cmd('WAIT', a=120)
            model.submit([desc_wait(0xF600 + port, model.status_address())])
        else:
            order = [i % 5 for i in range(160)]
            model.submit([desc_devtlb(crowd[order[i]], 0xF600 + i) for i in range(160)]
                         + [desc_wait(0xF600 + port, model.status_address())])
        model.predict(False)
        model.settle(note='every allocation that fits is made before any answer')
        for chunk in range(4):
            for k in range(5):
                seqs = [base + i for i in range(160) if order[i] == k]
                model.complete(seqs[chunk * 8:chunk * 8 + 8])
        model.quiet()
    for port in range(4):
        first = model.bus_first[port]
        model.config_write(RP_BUS[port], (1 << 31) | ((first + 0xF) << 8) | first)
    s.cmd('MARK', a=0x0F8, note='counters saturate')
    model.set_ctrl(1)
    for port in range(4):
        model.dropped_prq += 16400
        s.cmd('PRQ_BULK', unit=port, a=model.device(port, 99), b=16400)
    for slice_index in range(8):
        model.dropped_flt += 8200
        s.cmd('FLT_BULK', unit=slice_index, a=0x0F80 + slice_index, b=8200)
    for port in range(4):
        model.bulk_completions(port, model.device(port, 98), 1 << port, 16400)
    model.quiet()
    model.check_core()
    model.set_ctrl(7)
    s.cmd('MARK', a=0x0F7, note='IOTLB counts at their limit')
    model.set_root_port(ALL, RP_AUTO, 1)
    s.cmd('SLICE_CFG', unit=ALL, a=SL_ACK_DELAY, b=(3000 << 16) | 3000)
    model.submit([desc_iotlb(2, i) for i in range(80)] + [desc_wait(0x1077, model.status_address())])
    model.quiet()
    s.cmd('SLICE_CFG', unit=ALL, a=SL_ACK_DELAY, b=(10 << 16) | 1)
    model.check_core()
    model.ev_ctrl(EV_PRQ, complete=True)
    model.ev_ctrl(EV_FAULT, complete=True)
    model.sync()
    return finish(model)


def timeout(seed):
    s, model = start('timeout', seed)
    model.setup(timeout=1)
    period = 4096
    silent = model.device(1, 3)
    other = model.device(1, 4)
    model.set_root_port(ALL, RP_AUTO, 0)
    model.set_silent(silent)
    s.cmd('MARK', a=0x70, note='a silent device, a fenced wait behind it')
    first = model.seq
    model.submit([desc_devtlb(silent, 0xDEAD0), desc_devtlb(other, 0xBEEF),
                  desc_wait(0x7001, model.status_address(), 1, 1, 1), desc_iotlb(2, 0x70)])
    s.cmd('WAIT', a=40)
    model.complete([first + 1])
    s.cmd('RPOLL', a=STATUS, b=ITE, c=ITE, d=3 * period)
    s.cmd('WAIT', a=100)
    model.timeout([first])
    model.check_core()
    s.cmd('MARK', a=0x71, note='restart: the wait is decoded again and retires without the timed-out entry')
    model.ev_ctrl(EV_FAULT, complete=True)
    model.clear_status(ITE)
    model.quiet()
    model.submit([desc_devtlb(silent, 0xDEAD1)], note='resubmission takes another ITag')
    model.quiet()
    model.complete([first], note='late completion within the second period releases the entry')
    s.cmd('WAIT', a=100)
    model.quiet()
    model.check_core()
    model.set_silent(silent, False)
    model.complete([first + 2])
    model.submit([desc_devtlb(silent, 0xDEAD2), desc_wait(0x7002, model.status_address())])
    model.quiet()
    model.complete([first + 3])
    model.quiet()
    model.check_core()
    s.cmd('MARK', a=0x72, note='a timeout released by the second period')
    model.set_silent(silent)
    base = model.seq
    model.submit([desc_devtlb(silent, 0xA0), desc_wait(0x7003, model.status_address(), 1, 0, 0)])
    s.cmd('RPOLL', a=STATUS, b=ITE, c=ITE, d=3 * period)
    s.cmd('WAIT', a=100)
    model.timeout([base])
    model.check_core()
    model.ev_ctrl(EV_FAULT, complete=True)
    model.clear_status(ITE)
    model.submit([desc_devtlb(silent, 0xA1)], note='the reserved ITag is still held')
    model.quiet()
    model.complete([base + 1])
    busy = model.device(1, 30)
    model.set_root_port(1, RP_AUTO, 1)
    model.set_root_port(1, RP_DELAY, (60 << 16) | 20)
    for _ in range(13):
        model.submit([desc_devtlb(busy, 0xB5) for _ in range(6)], note='other requests leave the same port meanwhile')
        s.cmd('WAIT', a=1000)
    model.quiet()
    model.set_root_port(1, RP_AUTO, 0)
    model.release(base)
    model.set_silent(silent, False)
    again = model.seq
    model.submit([desc_devtlb(silent, 0xA2), desc_wait(0x7004, model.status_address())],
                 note='the released entry is allocated again')
    model.quiet()
    model.complete([again])
    model.quiet()
    model.check_core()
    s.cmd('MARK', a=0x73, note='timeout behind a stalled port')
    stalled = model.device(2, 3)
    fresh = model.device(2, 4)
    model.set_silent(stalled)
    model.set_root_port(2, RP_ATS_READY, 0)
    base = model.seq
    model.submit([desc_devtlb(stalled, 0xB0)])
    model.ghost_next = 2
    model.submit([desc_devtlb(stalled, 0xB0), desc_devtlb(stalled, 0xB0)])
    s.cmd('RPOLL', a=STATUS, b=ITE, c=ITE, d=3 * period)
    s.cmd('WAIT', a=period + 200)
    model.timeout([base, base + 1, base + 2])
    model.to_info_mask = 0xFF83FFFF
    model.check_core()
    model.ev_ctrl(EV_FAULT, complete=True)
    model.clear_status(ITE)
    model.submit([desc_devtlb(fresh, 0xC0)], note='entries held by the queued numbers are not reused')
    s.cmd('WAIT', a=200)
    model.set_root_port(2, RP_ATS_READY, 256)
    model.quiet()
    model.complete([base + 3])
    model.complete([base], note='late completion of the request that was on the port')
    model.quiet()
    s.cmd('WAIT', a=3 * period)
    model.release(base + 1)
    model.release(base + 2)
    model.set_silent(stalled, False)
    model.submit([desc_devtlb(stalled, 0xB3), desc_wait(0x7005, model.status_address())])
    model.quiet()
    model.complete([base + 4])
    model.quiet()
    model.check_core()
    s.cmd('MARK', a=0x74, note='a timeout while the queue is stopped by an unknown descriptor')
    base = model.seq
    model.set_silent(silent)
    model.submit([desc_devtlb(silent, 0xE0), 0xC, desc_iotlb(1, 0)])
    model.quiet()
    model.check_core()
    s.cmd('RPOLL', a=STATUS, b=ITE, c=ITE, d=3 * period)
    s.cmd('WAIT', a=100)
    model.timeout([base])
    model.check_core()
    model.store(model.head, desc_iotlb(2, 0xE1))
    model.ev_ctrl(EV_FAULT, complete=True)
    model.clear_status(IQE | ITE)
    model.quiet()
    model.check_core()
    s.cmd('WAIT', a=3 * period)
    model.release(base)
    model.set_silent(silent, False)
    model.sync()
    wait_behind_stalled_allocation(model, 0x76, 1, released=True)
    wait_behind_stalled_allocation(model, 0x7D, 2, released=False)
    s.cmd('MARK', a=0x79, note='a timeout aborts the slot holding the entry and those behind it, wherever the slots start')
    for source in range(8):
        s.cmd('SLICE_CFG', unit=source, a=SL_ACK_DELAY, b=((10000 << 16) | 10000) if source == 0 else ((4 << 16) | 1))
    # The holding slot stands 0 to 3 slots behind the oldest, and the entry that times out alone is the
    # given one on the given port; requests answered soon fill the entries below it.
    for k, (port, entry) in enumerate(((2, 17), (1, 34), (3, 47), (0, 5))):
        stuck = model.device(port, 60 + k)
        fillers = [model.device((port + 1) % 4, 100 + i // 29) for i in range(entry)]
        model.set_silent(stuck)
        model.set_root_port((port + 1) % 4, RP_AUTO, 1)
        model.set_root_port((port + 1) % 4, RP_DELAY, (600 << 16) | 500)
        if k:
            model.submit([desc_wait(0, 0, 0, 0, 0)] * k, note='waits that retire at once move the oldest slot on')
            model.quiet()
        model.submit([desc_iotlb(1, 0)] + [desc_wait(0x79A0 + 4 * k + j, model.status_address()) for j in range(k)])
        model.submit([desc_devtlb(device, 0x7980 + i) for i, device in enumerate(fillers)],
                     note='entries below the one that times out, answered soon')
        base = model.seq
        model.submit([desc_devtlb(stuck, 0x7900 + k), desc_wait(0x79B0 + k, model.status_address()),
                      desc_wait(0x79C0 + k, model.status_address())])
        s.cmd('RPOLL', a=STATUS, b=ITE, c=ITE, d=3 * period)
        s.cmd('WAIT', a=50)
        model.timeout([base])
        model.check_core()
        model.quiet(note='the wait ahead of the timed-out entry retires once the slow slice answers')
        model.ev_ctrl(EV_FAULT, complete=True)
        model.clear_status(ITE)
        model.quiet()
        model.complete([base], note='a late completion releases the entry at once')
        model.quiet()
        model.check_core()
        model.set_root_port((port + 1) % 4, RP_AUTO, 0)
    s.cmd('SLICE_CFG', unit=ALL, a=SL_ACK_DELAY, b=(8 << 16) | 1)
    model.sync()
    completions_race_timeouts(model)
    for k, hold in enumerate((40, 41)):
        stopped_at_timeouts(model, 0x7F0 + k, hold)
    s.sb_block(160, lambda: many_entries_time_out(model))
    s.cmd('END')
    return s


def stopped_at_timeouts(model, mark, hold, rounds=20):
    """STATUS read back to back until ITE shows, and beside the write that clears it, one timeout a tick.

    A timeout is reported a fixed number of cycles after a prescaler tick, so its phase against
    clk_lite stays the same until the next joint reset, whose length sets it. Two calls with
    resets one cycle apart in length therefore read both phases. Each round answers the request
    that timed out and sends the next, which times out two ticks later. The first round also
    sends one a tick later, so that from then on a request times out at every tick, and each
    round polls from shortly before the next tick.
    """
    s = model.s
    period = 4096
    device = model.device(3, 0x70 + hold)
    first = model.seq
    waiting = []

    def send():
        if model.seq < first + rounds:
            waiting.append(model.seq)
            model.submit([desc_devtlb(device, 0x7F000 + model.seq - first)])

    s.cmd('MARK', a=mark, note='IQ_STOPPED read with ITE, after a joint reset of %d cycles' % hold)
    model.quiet()
    s.cmd('RESET', unit=RESET_JOINT, a=hold)
    model.power_on()
    s.cmd('EV_ZERO')
    model.setup(timeout=1)
    model.set_root_port(ALL, RP_AUTO, 0)
    model.set_silent(device)
    send()
    s.cmd('RPOLL', a=STATUS, b=ITE, c=ITE, d=4 * period)
    for r in range(rounds):
        s.cmd('TIMESTAMP')
        seq = waiting.pop(0)
        model.timeout([seq])
        model.ev_ctrl(EV_FAULT, complete=True)
        model.clear_status(ITE, watch=r % 3)
        model.complete([seq], note='a late completion releases the entry')
        send()
        if r == 0:
            s.cmd('WAIT', flags=1, a=period + 300)
            send()
        if waiting:
            s.cmd('WAIT', flags=1, a=(2 if r == 0 else 1) * period - 150)
            s.cmd('RPOLL', a=STATUS, b=ITE, c=ITE, d=2 * period)
    model.set_silent(device, False)
    model.quiet()
    model.check_core()


def wait_behind_stalled_allocation(model, mark, between, released):
    """A fenced wait behind a device holding every ITag, with requests of another device between.

    The device's 33rd request waits in stage two. With one request between, the
    wait sits in the skid register at the timeout, and with two, in decode's
    output register. Either way it is aborted, and IQ_HEAD and IQ_ERR point at it.
    The model stops decoding at the request that waits for an ITag, so it would
    leave IQ_HEAD at the request behind it. The wait's index ends in 0101. The
    timed-out entries are released by their second period or by late completions.
    """
    s = model.s
    period = 4096
    s.cmd('MARK', a=mark, note='a fenced wait behind a device holding every ITag, %d request(s) between' % between)
    crowded = model.device(0, 60)
    other = model.device(1, 61)
    model.set_silent(crowded)
    pad = (5 - (model.tail + 33 + between)) % 16
    model.submit([desc_wait(0, 0, 0, 0, 0)] * pad)
    base = model.seq
    model.submit([desc_devtlb(crowded, 0x7600 + i) for i in range(33)]
                 + [desc_devtlb(other, 0x7621 + i) for i in range(between)]
                 + [desc_wait(0x7676, model.status_address(), 1, 0, 1), desc_iotlb(2, 0x76)])
    wait_index = (model.tail - 2) % model.ring_size()
    s.cmd('RPOLL', a=STATUS, b=ITE, c=ITE, d=3 * period)
    s.cmd('WAIT', a=period + 200)
    recorded = not (model.status & ERROR_BITS)
    model.timeout(list(range(base, base + 32)))
    if recorded:
        model.iq_err = wait_index | (CAUSE_TIMEOUT << 16)
    model.check_core(skip=(TO_INFO, TO_ADDR_LO, TO_ADDR_HI, IQ_HEAD))
    model.read(IQ_HEAD, wait_index, note='the aborted wait')
    model.ev_ctrl(EV_FAULT, complete=True)
    model.set_silent(crowded, False)
    model.clear_status(ITE)
    if released:
        model.release_all(list(range(base, base + 32)), note='the timed-out entries are released')
    else:
        for chunk in range(0, 32, 8):
            model.complete(list(range(base + chunk, base + chunk + 8)), note='late completions' if chunk == 0 else None)
    model.complete([base + 32], note='answered as soon as it leaves the port')
    model.complete(list(range(base + 33, base + 33 + between)))
    model.quiet()
    model.check_core(skip=(TO_INFO, TO_ADDR_LO, TO_ADDR_HI))
    model.sync()


def completions_race_timeouts(model):
    """Completions arrive while their entries are being timed out, and two waits sit behind a stalled allocation.

    The 64 entries of two devices lapse with the 32 of a third, whose next request
    waits for an ITag in the allocation stage, with one wait in stage one and one in
    the skid register. Once ITE is seen the 64 are answered one a cycle, faster than
    timeouts are taken, so some entries complete between their pick and their take
    and are not reported. Either way the entry ends free and no completion counts as
    unmatched, so the registers do not depend on which entries won.
    """
    s = model.s
    period = 4096
    s.cmd('MARK', a=0x7B, note='completions race the timeouts of their entries')
    answered = [model.device(1, 130), model.device(2, 130)]
    crowded = model.device(0, 130)
    for device in answered + [crowded]:
        model.set_silent(device)
    base = model.seq
    model.predict(True)
    model.submit([desc_devtlb(answered[i // 32], 0x7B00 + i) for i in range(64)]
                 + [desc_devtlb(crowded, 0x7B40 + i) for i in range(33)]
                 + [desc_wait(0x7B01, model.status_address()), desc_wait(0x7B02, model.status_address())],
                 note='the last request to the third device waits for an ITag, and both waits wait behind it')
    model.predict(False)
    s.cmd('RPOLL', a=STATUS, b=ITE, c=ITE, d=3 * period)
    model.timeout(list(range(base, base + 96)))
    for k in range(2):
        seqs = list(range(base + 32 * k, base + 32 * k + 32))
        for chunk in range(0, 32, 8):
            model.complete(seqs[chunk:chunk + 8], separate=True,
                           note='answered one a cycle while the timeouts are taken' if k == chunk == 0 else None)
    # Requests taken on both sides of a tick lapse a tick apart, so ITE is cleared after the later one
    s.cmd('WAIT', a=period + 200)
    model.check_core()
    model.ev_ctrl(EV_FAULT, complete=True)
    model.clear_status(ITE)
    for chunk in range(64, 96, 8):
        model.complete(list(range(base + chunk, base + chunk + 8)))
    for device in answered + [crowded]:
        model.set_silent(device, False)
    model.complete([base + 96], note='the held request leaves once its device has an ITag free')
    model.quiet()
    model.check_core()


def many_entries_time_out(model):
    """Timeouts over most of the scoreboard; the requests fit from an empty one of 160 entries."""
    s = model.s
    period = 4096
    s.cmd('MARK', a=0x75, note='a hundred entries time out together')
    model.set_root_port(3, RP_ATS_READY, 0)
    quiet_devices = [model.device(2, k) for k in range(99)]
    late_device = model.device(3, 50)
    base = model.seq
    model.submit([desc_devtlb(quiet_devices[i], 0x7500 + i, i % 2) for i in range(99)],
                 note='one request per device, so that they take entries 0 to 98')
    model.quiet()
    model.submit([desc_devtlb(late_device, 0x75FF)], note='entry 99, held on a stalled port')
    model.ghost_next = 3
    model.submit([desc_devtlb(late_device, 0x75FF) for _ in range(3)])
    s.cmd('RPOLL', a=STATUS, b=ITE, c=ITE, d=3 * period)
    s.cmd('WAIT', a=period + 500)
    model.timeout(list(range(base, base + 103)))
    model.check_core(skip=(TO_INFO, TO_ADDR_LO, TO_ADDR_HI))
    model.ev_ctrl(EV_FAULT, complete=True)
    model.clear_status(ITE)
    model.quiet()
    for i in range(0, 99, 2):
        model.complete([base + i], note='late completions' if i == 0 else None)
    s.cmd('WAIT', a=2 * period + 500)
    for seq in range(base, base + 103):
        if seq != base + 99:
            model.release(seq)
    model.set_root_port(3, RP_ATS_READY, 256)
    model.quiet()
    model.set_silent(late_device, False)
    again = model.seq
    model.submit([desc_devtlb(late_device, 0x7700 + i) for i in range(32)] + [desc_wait(0x7777, model.status_address())],
                 note='the entry taken late keeps its ITag for a period after it leaves the port')
    for chunk in range(0, 32, 8):
        model.complete([again + i for i in range(chunk, min(chunk + 8, 31))])
    model.complete([again + 31], note='the last one waits for that ITag')
    model.quiet()
    model.release(base + 99)
    quiet_devices = [model.device(2, 50 + k) for k in range(4)]
    base = model.seq
    model.submit([desc_devtlb(quiet_devices[i % 4], 0x7600 + i) for i in range(110)]
                 + [desc_wait(0x7575, model.status_address())], note='every entry is allocated again')
    model.quiet()
    for k in range(4):
        seqs = [base + i for i in range(110) if i % 4 == k]
        for chunk in range(0, len(seqs), 8):
            model.complete(seqs[chunk:chunk + 8])
    model.quiet()
    model.check_core(skip=(TO_INFO, TO_ADDR_LO, TO_ADDR_HI))
    s.cmd('MARK', a=0x77, note='entries released by their second period while every port keeps sending')
    holders = [model.device(k, 70) for k in range(4)]
    base = model.seq
    model.submit([desc_devtlb(holders[i % 4], 0x7700 + i) for i in range(128)])
    s.cmd('RPOLL', a=STATUS, b=ITE, c=ITE, d=3 * period)
    s.cmd('WAIT', a=period + 500)
    model.timeout(list(range(base, base + 128)))
    model.ev_ctrl(EV_FAULT, complete=True)
    model.clear_status(ITE)
    talkers = [model.device(k, 71) for k in range(4)]
    model.set_root_port(ALL, RP_AUTO, 1)
    model.set_root_port(ALL, RP_DELAY, (60 << 16) | 20)
    for _ in range(12):
        model.submit([desc_devtlb(talkers[i % 4], 0x7800 + i) for i in range(8)])
        s.cmd('WAIT', a=1000)
    model.quiet()
    model.set_root_port(ALL, RP_AUTO, 0)
    model.release_all(list(range(base, base + 128)))
    again = model.seq
    model.counter_snapshot()
    model.submit([desc_devtlb(holders[i % 4], 0x7900 + i) for i in range(128)],
                 note='every ITag of the four devices is free again')
    model.wait_count(CNT_ATS, 128, timeout=2000, note='allocated at once, none waits for a release')
    for k in range(4):
        seqs = [again + i for i in range(128) if i % 4 == k]
        for chunk in range(0, 32, 8):
            model.complete(seqs[chunk:chunk + 8])
    model.quiet()
    model.check_core(skip=(TO_INFO, TO_ADDR_LO, TO_ADDR_HI))
    queued_entries_time_out(model)
    every_entry_times_out(model)


def queued_entries_time_out(model):
    """Entries 64 to 127 time out with their numbers still in the ports' queues, then are released.

    The four taken first stay on their ports and are answered once the ports take
    them. The next case allocates every entry again, so each one left reserved shows.
    """
    s = model.s
    period = 4096
    s.cmd('MARK', a=0x7A, note='entries 64 to 127 time out in the ports\' queues, behind 64 sent ones')
    sent = [model.device(k % 4, 90 + k // 4) for k in range(64)]
    first = model.seq
    model.submit([desc_devtlb(sent[k], 0x7A00 + k) for k in range(64)], note='entries 0 to 63 leave their ports')
    model.quiet()
    model.set_root_port(ALL, RP_ATS_READY, 0)
    base = model.seq
    held = []
    for port in range(4):
        devices = [model.device(port, 110 + k) for k in range(16)]
        held.append(model.seq)
        model.submit([desc_devtlb(devices[0], 0x7A40 + 16 * port)])
        model.ghost_next = 15
        model.submit([desc_devtlb(devices[k], 0x7A40 + 16 * port + k) for k in range(1, 16)])
    s.cmd('RPOLL', a=STATUS, b=ITE, c=ITE, d=3 * period)
    s.cmd('WAIT', a=period + 500)
    model.timeout(list(range(first, first + 64)) + list(range(base, base + 64)))
    model.check_core(skip=(TO_INFO, TO_ADDR_LO, TO_ADDR_HI))
    model.ev_ctrl(EV_FAULT, complete=True)
    model.clear_status(ITE)
    s.cmd('WAIT', a=2 * period + 500)
    for seq in list(range(first, first + 64)) + list(range(base, base + 64)):
        if seq not in held:
            model.release(seq)
    model.set_root_port(ALL, RP_ATS_READY, 256)
    model.quiet()
    for seq in held:
        model.complete([seq], note='the requests held on the ports answer late' if seq == held[0] else None)
    model.quiet()
    model.check_core(skip=(TO_INFO, TO_ADDR_LO, TO_ADDR_HI))


def every_entry_times_out(model):
    """Every one of 160 entries times out, waits out its second period and is allocated again."""
    s = model.s
    period = 4096
    s.cmd('MARK', a=0x78, note='all 160 entries time out and are released while every port keeps sending')
    holders = [model.device(k % 4, 80 + k) for k in range(5)]
    base = model.seq
    model.predict(True)
    model.submit([desc_devtlb(holders[i % 5], 0x7800 + i) for i in range(160)])
    model.predict(False)
    s.cmd('RPOLL', a=STATUS, b=ITE, c=ITE, d=3 * period)
    s.cmd('WAIT', a=period + 500)
    model.timeout(list(range(base, base + 160)))
    model.ev_ctrl(EV_FAULT, complete=True)
    model.clear_status(ITE)
    talkers = [model.device(k, 85) for k in range(4)]
    model.set_root_port(ALL, RP_AUTO, 1)
    model.set_root_port(ALL, RP_DELAY, (60 << 16) | 20)
    for _ in range(12):
        model.submit([desc_devtlb(talkers[i % 4], 0x7880 + i) for i in range(8)])
        s.cmd('WAIT', a=1000)
    model.quiet()
    model.set_root_port(ALL, RP_AUTO, 0)
    model.release_all(list(range(base, base + 160)))
    again = model.seq
    model.counter_snapshot()
    model.predict(True)
    model.submit([desc_devtlb(holders[i % 5], 0x7900 + i) for i in range(160)],
                 note='every entry is free again')
    model.predict(False)
    model.wait_count(CNT_ATS, 160, timeout=2000, note='allocated at once, none waits for a release')
    for k in range(5):
        seqs = [again + i for i in range(160) if i % 5 == k]
        for chunk in range(0, 32, 8):
            model.complete(seqs[chunk:chunk + 8])
    model.quiet()
    model.check_core(skip=(TO_INFO, TO_ADDR_LO, TO_ADDR_HI))
    finish(model)


def lone_high_timeouts(model):
    """Entries 116 and 149 time out with every entry below them answered.

    Entry 149 carries the last request sent on port 2. A wait behind both is
    aborted by the first report, and when the queue restarts it is decoded again
    and retires at once, because the timed-out entries are reserved and never
    join a later wait. The two may lapse on one tick or on two, with the same
    outcome, so the bench waits a full tick after ITE before it looks.
    """
    s = model.s
    period = 4096
    s.cmd('MARK', a=0x7C, note='entries 116 and 149 time out with the entries below them answered')
    for port in (0, 1):
        model.set_root_port(port, RP_AUTO, 1)
        model.set_root_port(port, RP_DELAY, (1600 << 16) | 1500)
    fillers = [model.device(i // 29 % 2, 110 + i // 29) for i in range(148)]
    low = model.device(1, 121)
    high = model.device(2, 120)
    for device in (low, high):
        model.set_silent(device)
    descs = [desc_devtlb(device, 0x7C00 + i) for i, device in enumerate(fillers)]
    base = model.seq
    model.submit(descs[:116] + [desc_devtlb(low, 0x7C74)] + descs[116:] + [desc_devtlb(high, 0x7C95)]
                 + [desc_wait(0x7C7C, model.status_address())], note='entry 116, 32 more answered, entry 149, a wait')
    s.cmd('RPOLL', a=STATUS, b=ITE, c=ITE, d=3 * period)
    s.cmd('WAIT', a=period + 200)
    model.timeout([base + 116, base + 149])
    model.check_core()
    model.ev_ctrl(EV_FAULT, complete=True)
    model.clear_status(ITE)
    model.quiet(note='the wait decoded again holds neither reserved entry')
    for seq in (base + 116, base + 149):
        model.complete([seq], note='late completions' if seq == base + 116 else None)
    for device in (low, high):
        model.set_silent(device, False)
    for port in (0, 1):
        model.set_root_port(port, RP_AUTO, 0)
    model.quiet()
    model.check_core()


def timeouts_on_one_tick(model):
    """Entries 17 and 0 lapse on one tick, with a wait between their allocations.

    Entry 0 is freed by an answer after entry 17 and the wait are allocated, so the
    wait holds entry 17 and not entry 0. Both requests wait on stalled ports, which
    take them in the same cycle, so their ages restart together. Entry 0 is reported
    first, and only the report of entry 17 aborts the wait. An unknown descriptor has
    already stopped decode, so IQ_ERR keeps that error and IQ_HEAD moves back to the
    wait.
    """
    s = model.s
    period = 4096
    s.cmd('MARK', a=0x1A9, note='entries 17 and 0 time out on one tick, a wait holding only entry 17')
    high = model.device(2, 62)
    low = model.device(1, 62)
    filler = model.device(3, 62)
    for device in (high, low):
        model.set_silent(device)
    for port in (1, 2):
        model.set_root_port(port, RP_ATS_READY, 0)
    base = model.seq
    model.submit([desc_devtlb(filler, 0x1A900 + i) for i in range(17)]
                 + [desc_devtlb(high, 0x1A9A0), desc_wait(0x1A9, model.status_address())],
                 note='entries 0 to 16 of a device that answers, entry 17, a wait')
    wait_index = (model.tail - 1) % model.ring_size()
    s.cmd('WAIT', a=300)
    model.complete([base], note='entry 0 is free again')
    s.cmd('WAIT', a=20)
    model.submit([desc_devtlb(low, 0x1A9B0), 0xC], note='entry 0 for another device, then an unknown descriptor')
    unknown_index = (model.tail - 1) % model.ring_size()
    for chunk in range(1, 17, 8):
        model.complete(list(range(base + chunk, base + chunk + 8)))
    s.cmd('WAIT', a=100)
    model.set_root_port(ALL, RP_ATS_READY, 256)
    s.cmd('RPOLL', a=STATUS, b=ITE, c=ITE, d=4 * period)
    s.cmd('WAIT', a=100)
    model.timeout([base + 18, base + 17])
    model.check_core()
    model.read(IQ_HEAD, wait_index, note='the wait that holds entry 17')
    model.store(unknown_index, desc_wait(0, 0, 0, 0, 0))
    for device in (high, low):
        model.set_silent(device, False)
    model.ev_ctrl(EV_FAULT, complete=True)
    again = model.seq
    model.clear_status(IQE | ITE)
    model.quiet(note='the wait decoded again retires at once')
    model.complete([base + 17], note='late completions')
    model.complete([base + 18])
    model.complete([again])
    model.quiet()
    model.check_core()


def late_completion(seed):
    s, model = start('late_completion', seed)
    model.setup(timeout=1)
    period = 4096
    device = model.device(0, 6)
    model.set_root_port(ALL, RP_AUTO, 0)
    s.cmd('MARK', a=0x1A7, note='duplicated and unmatched completions')
    base = model.seq
    model.submit([desc_devtlb(device, i) for i in range(4)] + [desc_wait(0x1, model.status_address())])
    model.quiet()
    model.complete([base + 0, base + 1, base + 2, base + 3], note='one completion answers four')
    s.cmd('WAIT', a=30)
    model.duplicate(base + 1)
    model.raw_completion(0, device, 0x10, note='ITag not held')
    model.raw_completion(2, device, 0x1, note='wrong port')
    model.raw_completion(0, device + 1, 0x1, note='other device')
    model.quiet()
    model.check_core()
    s.cmd('MARK', a=0x1A8, note='a completion from before a core reset')
    base = model.seq
    model.submit([desc_devtlb(device, 0x10), desc_devtlb(device, 0x11), desc_devtlb(model.device(1, 6), 0x12)])
    model.quiet()
    s.cmd('CPL_SAVE', unit=0, a=2, data=base | ((base + 1) << 32))
    s.cmd('CPL_SAVE', unit=1, a=1, data=base + 2)
    s.cmd('SLICE_CFG', unit=ALL, a=SL_ACK_DELAY, b=(2000 << 16) | 1500)
    model.submit([desc_iotlb(2, 0x5)])
    s.cmd('WAIT', a=100)
    quarantine = model.core_reset(hold=100)
    s.cmd('EV_ZERO')
    model.ring_cfg()
    s.cmd('SLICE_CFG', unit=ALL, a=SL_ACK_DELAY, b=(1200 << 16) | 1000)
    s.cmd('CPL_SAVED', unit=0, note='stale completion during the quarantine')
    for source in range(3):
        model.ev_ctrl(source, mask=0)
    model.set_ctrl(7)
    model.counter_snapshot()
    base = model.seq
    model.submit([desc_devtlb(device, 0x20), desc_iotlb(2, 0x6), desc_wait(0x2, model.status_address())],
                 note='new work for the same device, held by the quarantine')
    s.cmd('WAIT', a=period + 500)
    s.cmd('CPL_SAVED', unit=0)
    s.cmd('CPL_SAVED', unit=1)
    s.cmd('WAIT', a=period - 1200)
    s.cmd('CPL_SAVED', unit=0, note='stale completion up to two periods after the reset')
    model.wait_count(CNT_ATS, 1, timeout=quarantine + 3000)
    s.cmd('WAIT', a=600)
    s.cmd('CPL_SAVED', unit=1, note='stale completion after the quarantine, for an ITag not held')
    model.unmatched += 1
    s.cmd('WAIT', a=400)
    model.complete([base])
    model.quiet()
    model.check_core()
    model.sync()
    s.sb_block(160, lambda: (itag_holders(model), lone_high_timeouts(model), timeouts_on_one_tick(model),
                             finish(model)))
    return s


def itag_holders(model):
    """Devices that hold all 32 ITags, once with each device-ID bit high and once low.

    Each holder gives back one ITag and asks for two more at once. The first
    takes that ITag and the second must wait for an ITag, although entries with
    the same ITag are free higher up. In the first pass four devices hold entries
    0 to 127, and in the second their complements hold entries 32 to 159, on a
    port whose range is moved up to the buses with bit 7 set.
    """
    s = model.s
    holders = [0x15A3, 0x3C69, 0x5A96, 0x1255]
    spares = [13, 3, 22, 30]
    model.set_root_port(ALL, RP_AUTO, 0)
    model.config_write(RP_BUS[3], (1 << 31) | (0xFF << 8) | 0x80)
    for complement in (0, 1):
        s.cmd('MARK', a=0x17A0 + complement, note='devices holding every ITag' + (', complemented' if complement else ''))
        devices = [device ^ (0xFFFF if complement else 0) for device in holders]
        filler = [model.device(0, 70)] if complement else []
        base = model.seq
        model.predict(True)
        model.submit([desc_devtlb(device, 0x17A00 + i) for device in filler + devices for i in range(32)])
        model.predict(False)
        model.quiet()
        if complement:
            for chunk in range(0, 32, 8):
                model.complete(list(range(base + chunk, base + chunk + 8)))
            base += 32
        held = []
        for k, device in enumerate(devices):
            seqs = list(range(base + 32 * k, base + 32 * k + 32))
            model.complete([seqs[spares[k]]], note='one ITag given back')
            first = model.seq
            model.submit([desc_devtlb(device, 0x17B00 + k), desc_devtlb(device, 0x17B10 + k)],
                         note='two more at once: the second waits for an ITag')
            s.cmd('WAIT', a=60)
            model.complete([first])
            model.quiet()
            held.append([seq for seq in seqs if seq != seqs[spares[k]]] + [first + 1])
        for seqs in held:
            for chunk in range(0, 32, 8):
                model.complete(seqs[chunk:chunk + 8])
        model.quiet()
    model.config_write(RP_BUS[3], (1 << 31) | (0x7F << 8) | 0x70)
    model.check_core()


def workload(seed):
    s, model = start('workload', seed)
    rng = model.rng
    model.setup(iq_log2=12, timeout=16)
    s.cmd('CFG', unit=CFG_WATCHDOG, a=300000)
    model.set_root_port(ALL, RP_AUTO, 1)
    model.set_root_port(ALL, RP_DELAY, (2048 << 16) | 2048)
    model.set_root_port(ALL, RP_COALESCE, 0)
    model.set_root_port(ALL, RP_ATS_READY, 256)
    s.cmd('AXI_CFG', a=AXI_READ_LATENCY, b=8, c=16)
    s.cmd('SLICE_CFG', unit=ALL, a=SL_ACK_DELAY, b=(4 << 16) | 2)
    model.lookup(0, 0x0A0B, learn=True, expect=0)
    model.lookup(1, 0x0A0B, pasid=5, learn=True, expect=0)
    devices = [model.device(i % 4, i // 4) for i in range(16)]
    count = 1536
    descs = []
    for i in range(count):
        descs.append(desc_devtlb(devices[i % 16], rng.getrandbits(52), rng.getrandbits(1)))
        if i % 128 == 127:
            descs.append(desc_wait(rng.getrandbits(32), model.status_address()))
    s.cmd('MARK', a=0x3D, note='sustained device-TLB invalidations, 16 devices in turn')
    model.predict(True)
    model.submit(descs)
    model.predict(False)
    for i in range(40):
        model.fill(i % 2, 0x2000 + i, 0x10, rng.getrandbits(128), pasid=i)
        model.lookup(i % 2, 0x2000 + i, pasid=i, expect=1)
        s.cmd('WAIT', a=400)
    model.quiet()
    s.cmd('MEASURE', unit=MEAS_DEVTLB, a=0, b=0, note='from the second wave of requests, over whole waves')
    s.cmd('MARK', a=0xDEC, note='decode rate over buffered IOTLB invalidations')
    s.cmd('SLICE_CFG', unit=ALL, a=SL_READY, b=0)
    s.cmd('AXI_CFG', a=AXI_READ_LATENCY, b=8, c=8)
    model.counter_snapshot()
    first = model.iotlb_seq
    model.submit([desc_iotlb(rng.choice([1, 2, 3]), rng.getrandbits(16), 0, 0, rng.getrandbits(52)) for _ in range(600)]
                 + [desc_wait(0xDEC, model.status_address())])
    s.cmd('WAIT', a=400)
    s.cmd('SLICE_CFG', unit=ALL, a=SL_READY, b=256)
    model.quiet()
    s.cmd('MEASURE', unit=MEAS_DECODE, a=first + 1, b=512)
    s.cmd('MEASURE', unit=MEAS_LOOKUP)
    model.check_core()
    s.cmd('END')
    return s


def protocol(seed):
    """Cases from the protocol models and from the review, each in its smallest form."""
    s, model = start('protocol', seed)
    rng = model.rng
    model.setup(timeout=1)
    period = 4096
    model.lookup(0, 0x0A0B, learn=True, expect=0)
    model.lookup(1, 0x0A0B, pasid=5, learn=True, expect=0)
    model.set_root_port(ALL, RP_AUTO, 0)
    device = model.device(3, 1)
    s.cmd('MARK', a=0x9D1, note='a wait decoded after a timeout neither hangs nor reports the timed-out invalidation')
    model.set_silent(device)
    base = model.seq
    model.submit([desc_devtlb(device, 0x1), desc_wait(0x9D1, model.status_address(), 1, 1, 0)])
    s.cmd('RPOLL', a=STATUS, b=ITE, c=ITE, d=3 * period)
    s.cmd('WAIT', a=50)
    model.timeout([base])
    model.ev_ctrl(EV_FAULT, complete=True)
    model.clear_status(ITE)
    model.quiet()
    model.submit([desc_wait(0x9D2, model.status_address(), 1, 0, 1), desc_iotlb(1, 0)])
    model.quiet()
    model.check_core()
    model.set_silent(device, False)
    s.cmd('MARK', a=0x9D2, note='a stale fill after a core reset is dropped')
    model.fill(1, 0x0F0F, 0x9, rng.getrandbits(128), pasid=0x77)
    model.lookup(1, 0x0E0E, pasid=0x77, expect=0)
    held = model.caches[1].epoch
    s.cmd('WAIT', a=3 * period)
    model.release(base)
    model.core_reset(hold=60)
    s.cmd('WAIT', a=100)
    s.cmd('EV_ZERO')
    model.ring_cfg()
    model.fill(1, 0x0E0E, 0x9, rng.getrandbits(128), pasid=0x77, epoch=held)
    model.lookup(1, 0x0E0E, pasid=0x77, expect=0)
    model.lookup(1, 0x0F0F, pasid=0x77, expect=0)
    model.fill(1, 0x0E0E, 0x9, rng.getrandbits(128), pasid=0x77)
    model.lookup(1, 0x0E0E, pasid=0x77, expect=1)
    for source in range(3):
        model.ev_ctrl(source, mask=0)
    model.set_ctrl(7)
    model.submit([desc_iotlb(1, 0)], note='held by the quarantine')
    model.sync()
    model.check_core()
    s.cmd('MARK', a=0x9D3, note='a timed-out request still on its port keeps its entry for a period after it is taken')
    model.set_root_port(0, RP_ATS_READY, 0)
    stalled = model.device(0, 12)
    model.set_silent(stalled)
    base = model.seq
    model.submit([desc_devtlb(stalled, 0x9D3)])
    s.cmd('RPOLL', a=STATUS, b=ITE, c=ITE, d=3 * period)
    s.cmd('WAIT', a=50)
    model.timeout([base])
    model.check_core()
    model.ev_ctrl(EV_FAULT, complete=True)
    model.clear_status(ITE)
    s.cmd('WAIT', a=2 * period + 500)
    model.set_root_port(0, RP_ATS_READY, 256)
    s.cmd('WAIT', a=200)
    model.set_silent(stalled, False)
    model.submit([desc_devtlb(stalled, 0x9D4), desc_wait(0x9D4, model.status_address())],
                 note='the entry taken late is still reserved, so another ITag is given')
    model.quiet()
    model.complete([base], note='its late completion clears only the reserved entry')
    s.cmd('WAIT', a=100)
    model.quiet()
    model.complete([base + 1])
    model.quiet()
    model.check_core()
    late_answer(model, 1, 0x9D5, accept_before_timeout=False)
    late_answer(model, 2, 0x9D6, accept_before_timeout=True)
    held_then_answered(model, 0)
    s.sb_block(160, lambda: (held_then_answered(model, 96), finish(model)))
    return s


def held_then_answered(model, below):
    """Sixty-four requests wait on their ports and are answered late, and none times out.

    With ATS_TIMEOUT 1 a period is two ticks from the first tick after its
    start, so it ends 4,097 to 8,192 cycles later. Each request is held for 5,300
    cycles and answered 3,400 cycles after the port takes it, more than 8,500
    cycles after its allocation, so only an age that starts again at acceptance
    keeps every one in time. Sixteen requests a port fill the issue queues. The
    requests take the entries from below on, above that many others that the
    ports take at once and answer within a period.
    """
    s = model.s
    hold = 5300
    answer = 3400
    s.cmd('MARK', a=0x9D7 + below, note='requests held by their ports and answered late, from entry %d' % below)
    model.set_root_port(ALL, RP_AUTO, 1)
    if below:
        model.set_root_port(ALL, RP_DELAY, (1500 << 16) | 1500)
        model.counter_snapshot()
        model.submit([desc_devtlb(model.device(i // 29 % 4, 48 + i // 29), 0x9DF0 + i) for i in range(below)],
                     note='entries below, taken at once and answered within a period')
        model.wait_count(CNT_ATS, below, timeout=2000)
    model.set_root_port(ALL, RP_ATS_READY, 0)
    model.set_root_port(ALL, RP_DELAY, (answer << 16) | answer)
    devices = [model.device(port, 32 + number) for number in range(16) for port in range(4)]
    model.submit([desc_devtlb(device, 0x9D70 + i) for i, device in enumerate(devices)]
                 + [desc_wait(0x9D7, model.status_address())], note='one request per device')
    s.cmd('WAIT', a=hold)
    model.set_root_port(ALL, RP_ATS_READY, 256)
    model.quiet()
    model.check_core()
    model.set_root_port(ALL, RP_AUTO, 0)


def late_answer(model, units, mark, accept_before_timeout):
    """A request taken by its port late is answered two periods after it left, with a new request between.

    The device may answer up to two periods after the port takes a request, so
    the entry must stay reserved until then, whether the port took it after the
    timeout or just before it.
    """
    s = model.s
    period = units * 4096
    s.cmd('MARK', a=mark, note='answered two periods after a late acceptance, ATS_TIMEOUT %d' % units)
    model.config_write(ATS_TIMEOUT, units)
    device = model.device(3, 20 + units)
    model.set_root_port(3, RP_ATS_READY, 0)
    old = model.seq
    model.submit([desc_devtlb(device, mark)])
    if accept_before_timeout:
        s.cmd('WAIT', a=period - 300)
        model.set_root_port(3, RP_ATS_READY, 256)
        s.cmd('TIMESTAMP', note='the port takes the request')
        s.cmd('RPOLL', a=STATUS, b=ITE, c=ITE, d=3 * period)
    else:
        s.cmd('RPOLL', a=STATUS, b=ITE, c=ITE, d=3 * period)
        s.cmd('WAIT', a=50)
        model.set_root_port(3, RP_ATS_READY, 256)
        s.cmd('TIMESTAMP', note='the port takes the request')
    model.timeout([old])
    model.check_core()
    model.ev_ctrl(EV_FAULT, complete=True)
    model.clear_status(ITE)
    s.cmd('WAIT', flags=1, a=2 * period - 400)
    new = model.seq
    model.submit([desc_devtlb(device, mark + 1), desc_wait(mark, model.status_address())],
                 note='the reserved entry keeps its ITag from the new request')
    s.cmd('WAIT', flags=1, a=2 * period)
    model.complete([old], note='the late answer, two periods after the port took the request')
    s.cmd('WAIT', a=500)
    model.complete([new])
    model.quiet()
    model.check_core()
    model.config_write(ATS_TIMEOUT, 1)


SCENARIOS = {
    'directed': directed,
    'random_1': lambda seed: random_traffic(1),
    'random_2': lambda seed: random_traffic(2),
    'core_reset': core_reset,
    'lite_reset': lite_reset,
    'joint_reset': joint_reset,
    'errors': errors,
    'overflow': overflow,
    'timeout': timeout,
    'late_completion': late_completion,
    'workload': workload,
    'protocol': protocol,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', default='tests/cases', help='folder for the case files')
    parser.add_argument('--only', action='append', help='generate only this case (repeatable)')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, build in SCENARIOS.items():
        if args.only and name not in args.only:
            continue
        seed = int(name.split('_')[-1]) if name.startswith('random_') else 1
        script = build(seed)
        script.name = name
        path = os.path.join(args.out, name + '.hex')
        with open(path, 'w') as handle:
            handle.write(script.text())
        print('%s: %d commands' % (path, len(script.words)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
