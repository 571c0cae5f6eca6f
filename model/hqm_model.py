"""Header-level reference model of the queue manager and its register map."""

from collections import deque
from dataclasses import dataclass
from pathlib import Path
import heapq
import re

NUM_PORTS = 8
NUM_STREAMS = 4
CELLS = 256
BANK_CELLS = CELLS // 2
COUNTER_MASK = 0xFFFFFFFF
REVISIONS = ("a0", "b0")

OKAY = 0
SLVERR = 2
DECERR = 3

ID_VALUE = 0x48514D00
CLASS_CFG_RESET = 0x01000000
PORT_REGION = 0x1000

# PORT REGISTER OFFSETS
CLASS_CFG = 0x000
ENQ_COUNT = 0x040
DEQ_COUNT = 0x080
DROP_COUNT = 0x0C0
OCCUPANCY = 0x100
CELLS_USED = 0x120

# TOP REGISTER OFFSETS
ID = 0x000
CONFIG = 0x004
ING_HEADERS = 0x010


def package_num_classes(root=None):
    """NUM_CLASSES as set in rtl/hqm_pkg.sv."""
    root = Path(root) if root else Path(__file__).resolve().parent.parent
    text = (root / "rtl" / "hqm_pkg.sv").read_text()
    match = re.search(r"parameter\s+int\s+NUM_CLASSES\s*=\s*(\d+)", text)
    if not match:
        raise ValueError("NUM_CLASSES not found in rtl/hqm_pkg.sv")
    return int(match.group(1))


def port_address(port, offset):
    return PORT_REGION * (port + 1) + offset


@dataclass(frozen=True)
class Header:
    tag: int
    source: int
    port: int
    cls: int
    length: int


def bank_of(cell):
    return cell // BANK_CELLS


class Port:
    """One partition: cells, class queues, admission and counters.

    enqueue() and dequeue() work at header level and leave the banks out.
    offer() and slot() step the partition slot by slot, with the cells of
    both banks and the bank-conflict rule of the revision.
    """

    def __init__(self, num_classes, revision="a0"):
        if revision not in REVISIONS:
            raise ValueError(f"revision must be one of {REVISIONS}")
        self.num_classes = num_classes
        self.revision = revision
        self.headroom = [0] * num_classes
        self.watermark = [256] * num_classes
        self.queues = [deque() for _ in range(num_classes)]
        self.enqueued = [0] * num_classes
        self.dequeued = [0] * num_classes
        self.dropped = [0] * num_classes

        # SLOT STATE
        self.slot_number = 0
        self.free = [list(range(bank * BANK_CELLS, (bank + 1) * BANK_CELLS)) for bank in (0, 1)]
        self.stored_cells = [deque() for _ in range(num_classes)]
        self.releasing = deque()                # (slot of the read, cell, queue class)
        self.not_free = [0] * num_classes       # read, cell not yet free for admission
        self.waiting = None                     # admitted header without a cell
        self.loss_count = 0
        self.waited = 0
        self.enqueue_waits = []                 # slots waited by each header given a cell
        self.dequeue_held = 0
        self.dequeue_holds = []                 # slots in a row that a due dequeue waited

    def queue_class(self, cls):
        return min(cls, self.num_classes - 1)

    def count(self, qclass):
        return len(self.queues[qclass]) + self.not_free[qclass]

    def cells_used(self):
        return sum(self.count(qclass) for qclass in range(self.num_classes))

    def shared_use(self):
        return sum(max(0, self.count(qclass) - reserve)
                   for qclass, reserve in enumerate(self.headroom))

    def shared_pool(self):
        return CELLS - sum(self.headroom)

    def admits(self, cls):
        qclass = self.queue_class(cls)
        count = self.count(qclass)
        reserve = self.headroom[qclass]
        if count >= max(self.watermark[qclass], reserve):
            return False
        if count >= reserve and self.shared_use() >= self.shared_pool():
            return False
        if self.cells_used() >= CELLS:
            return False
        return True

    def enqueue(self, header):
        """Admit or drop a header at the head of the input FIFO."""
        qclass = self.queue_class(header.cls)
        if self.admits(header.cls):
            self.queues[qclass].append(header)
            self.enqueued[qclass] = (self.enqueued[qclass] + 1) & COUNTER_MASK
            return True
        self.dropped[qclass] = (self.dropped[qclass] + 1) & COUNTER_MASK
        return False

    def dequeue(self):
        """Strict priority: the highest class number with a stored header."""
        for qclass in reversed(range(self.num_classes)):
            if self.queues[qclass]:
                self.dequeued[qclass] = (self.dequeued[qclass] + 1) & COUNTER_MASK
                return self.queues[qclass].popleft()
        return None

    # SLOT LEVEL

    def offer(self, header):
        """Admission of the header at the head of the input FIFO, one at a time."""
        if self.waiting is not None:
            raise RuntimeError("an admitted header is still waiting for its cell")
        admitted = self.enqueue(header)
        if admitted:
            self.waiting = header
        return admitted

    def slot(self, egress_room=True):
        """One slot: dequeue select, bank choice and enqueue. Returns the header read."""
        number = self.slot_number
        self.slot_number += 1

        # strict priority select over the stored headers
        selected = None
        if egress_room:
            for qclass in reversed(range(self.num_classes)):
                if self.stored_cells[qclass]:
                    selected = qclass
                    break

        # bank conflict
        conflict = False
        if selected is not None and self.waiting is not None:
            deq_bank = bank_of(self.stored_cells[selected][0])
            conflict = bool(self.free[deq_bank]) and not self.free[1 - deq_bank]
        enq_wins = self.revision == "b0" and conflict and self.loss_count == 2
        deq_go = selected is not None and not enq_wins
        self.loss_count = self.loss_count + 1 if conflict and deq_go else 0

        if selected is not None and not deq_go:
            self.dequeue_held += 1
        elif self.dequeue_held:
            self.dequeue_holds.append(self.dequeue_held)
            self.dequeue_held = 0

        # bank choice
        if deq_go:
            enq_bank = 1 - bank_of(self.stored_cells[selected][0])
        else:
            enq_bank = 0 if self.free[0] else 1
        enq_go = self.waiting is not None and bool(self.free[enq_bank])

        header = None
        if deq_go:
            cell = self.stored_cells[selected].popleft()
            header = self.queues[selected].popleft()
            self.dequeued[selected] = (self.dequeued[selected] + 1) & COUNTER_MASK
            self.releasing.append((number, cell, selected))
            self.not_free[selected] += 1

        if enq_go:
            cell = heapq.heappop(self.free[enq_bank])
            qclass = self.queue_class(self.waiting.cls)
            self.stored_cells[qclass].append(cell)
            self.waiting = None
            self.enqueue_waits.append(self.waited)
            self.waited = 0
        elif self.waiting is not None:
            assert conflict, "an admitted header waits only for a bank conflict"
            self.waited += 1

        # The cell read in the slot before reaches the next-free registers at this edge,
        # and only then leaves the admission count.
        while self.releasing and self.releasing[0][0] < number:
            _, cell, qclass = self.releasing.popleft()
            heapq.heappush(self.free[bank_of(cell)], cell)
            self.not_free[qclass] -= 1
        return header

    def class_cfg(self, qclass):
        return self.headroom[qclass] | (self.watermark[qclass] << 16)

    def write_class_cfg(self, qclass, data, strobe):
        if strobe & 0xF == 0:
            return OKAY
        old = self.class_cfg(qclass)
        merged = 0
        for byte in range(4):
            source = data if strobe >> byte & 1 else old
            merged |= source & (0xFF << 8 * byte)
        headroom = merged & 0x1FF
        watermark = merged >> 16 & 0x1FF
        others = sum(self.headroom) - self.headroom[qclass]
        if others + headroom > CELLS:
            return SLVERR
        self.headroom[qclass] = headroom
        self.watermark[qclass] = watermark
        return OKAY

    def decode(self, offset):
        """(kind, class) of a register offset, or None when unmapped."""
        groups = [(CLASS_CFG, "cfg"), (ENQ_COUNT, "enq"), (DEQ_COUNT, "deq"),
                  (DROP_COUNT, "drop"), (OCCUPANCY, "occ")]
        for base, kind in groups:
            if base <= offset < base + 0x40:
                if kind == "occ" and offset >= base + 0x20:
                    break
                qclass = (offset - base) >> 2
                if qclass >= self.num_classes:
                    return None
                return kind, qclass
        if offset == CELLS_USED:
            return "cells", 0
        return None

    def read(self, offset):
        decoded = self.decode(offset)
        if decoded is None:
            return 0, DECERR
        kind, qclass = decoded
        values = {
            "cfg": lambda: self.class_cfg(qclass),
            "enq": lambda: self.enqueued[qclass],
            "deq": lambda: self.dequeued[qclass],
            "drop": lambda: self.dropped[qclass],
            "occ": lambda: self.count(qclass),
            "cells": self.cells_used,
        }
        return values[kind](), OKAY

    def write(self, offset, data, strobe):
        decoded = self.decode(offset)
        if decoded is None:
            return DECERR
        kind, qclass = decoded
        if kind != "cfg":
            return SLVERR
        return self.write_class_cfg(qclass, data, strobe)


class Hqm:
    """The whole block at header level: eight ports and the top registers."""

    def __init__(self, num_classes=None, revision="a0"):
        self.num_classes = num_classes or package_num_classes()
        if not 1 <= self.num_classes <= 8:
            raise ValueError("NUM_CLASSES must be 1 to 8")
        if revision not in REVISIONS:
            raise ValueError(f"revision must be one of {REVISIONS}")
        self.revision = revision
        self.core_reset()

    def core_reset(self):
        self.ports = [Port(self.num_classes, self.revision) for _ in range(NUM_PORTS)]
        self.ingress_headers = [0] * NUM_STREAMS

    def take(self, header):
        """A header taken from its ingress stream and decided at its port."""
        self.ingress_headers[header.source] = (
            self.ingress_headers[header.source] + 1) & COUNTER_MASK
        return self.ports[header.port].enqueue(header)

    def config_value(self):
        return self.num_classes | NUM_PORTS << 4 | NUM_STREAMS << 8

    def read(self, address):
        address &= 0xFFFC
        region, offset = divmod(address, PORT_REGION)
        if region == 0:
            if offset == ID:
                return ID_VALUE, OKAY
            if offset == CONFIG:
                return self.config_value(), OKAY
            if ING_HEADERS <= offset < ING_HEADERS + 4 * NUM_STREAMS:
                return self.ingress_headers[(offset - ING_HEADERS) >> 2], OKAY
            return 0, DECERR
        if region <= NUM_PORTS:
            return self.ports[region - 1].read(offset)
        return 0, DECERR

    def write(self, address, data, strobe=0xF):
        address &= 0xFFFC
        region, offset = divmod(address, PORT_REGION)
        if region == 0:
            mapped = offset in (ID, CONFIG) or (
                ING_HEADERS <= offset < ING_HEADERS + 4 * NUM_STREAMS)
            return SLVERR if mapped else DECERR
        if region <= NUM_PORTS:
            return self.ports[region - 1].write(offset, data, strobe)
        return DECERR

    def register_addresses(self):
        """Every mapped register address."""
        addresses = [ID, CONFIG]
        addresses += [ING_HEADERS + 4 * stream for stream in range(NUM_STREAMS)]
        for port in range(NUM_PORTS):
            for base in (CLASS_CFG, ENQ_COUNT, DEQ_COUNT, DROP_COUNT, OCCUPANCY):
                addresses += [port_address(port, base + 4 * qclass)
                              for qclass in range(self.num_classes)]
            addresses.append(port_address(port, CELLS_USED))
        return addresses
