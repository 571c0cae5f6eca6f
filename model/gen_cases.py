#!/usr/bin/env python3
"""Writes the directed testbench scripts in tests/cases from the reference model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import hqm_model as hm  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
COMMAND = "python3 model/gen_cases.py"

# SCRIPT OPCODES
OP_END = 0x00
OP_CLASSES = 0x01
OP_RESET = 0x02
OP_EGRESS = 0x03
OP_SEND = 0x04
OP_QUIET = 0x05
OP_PLUG = 0x06
OP_RELEASE = 0x07
OP_WRITE = 0x08
OP_READ = 0x09
OP_EXPECT = 0x0A
OP_CHECK = 0x0B
OP_WAIT = 0x0C
OP_NOTE = 0x0D

# READ FLAGS
ADD_PORT_PLUGS = 1      # add the plugs that the port holds at its egress
ADD_STREAM_PLUGS = 2    # add the plugs sent by the stream to ports s and s + 4

PLUG_TAG = 0xFFFFFFFF
ALL_PORTS = 0xFF


def plug_stream(port):
    return port % hm.NUM_STREAMS


class Script:
    """Drives the model and records the operations that the testbench replays.

    A stopped port keeps its headers, so its egress order is exact. Its first
    headers are plugs that fill the egress FIFO; the testbench sends them one
    at a time until CELLS_USED reads 1 and the model sees only that last one.
    A running port is taken to pass every admitted header straight out, which
    holds while a single stream feeds it.
    """

    def __init__(self, model, tag_base):
        self.model = model
        self.ops = []
        self.next_tag = tag_base
        self.running = [True] * hm.NUM_PORTS
        self.expected = [[] for _ in range(hm.NUM_PORTS)]
        self.free = [False] * hm.NUM_PORTS
        self.plug_class = [None] * hm.NUM_PORTS
        self.plugged = [None] * hm.NUM_PORTS
        self.op(OP_CLASSES, c=model.num_classes)

    def op(self, code, a=0, b=0, c=0, d=0, e=0):
        word = (code << 120 | (a & 0xFF) << 112 | (b & 0xFFFF) << 96
                | (c & 0xFFFFFFFF) << 64 | (d & 0xFFFFFFFF) << 32 | e & 0xFFFFFFFF)
        self.ops.append(word)

    def note(self, number):
        self.op(OP_NOTE, c=number)

    def reset(self):
        self.model.core_reset()
        self.running = [True] * hm.NUM_PORTS
        self.expected = [[] for _ in range(hm.NUM_PORTS)]
        self.free = [False] * hm.NUM_PORTS
        self.plug_class = [None] * hm.NUM_PORTS
        self.plugged = [None] * hm.NUM_PORTS
        self.op(OP_RESET)

    def send(self, stream, port, cls, length, gap=0):
        """gap: idle cycles on the stream after its previous header."""
        header = hm.Header(self.next_tag, stream, port, cls, length)
        self.next_tag += 1
        self.op(OP_SEND, a=stream, b=port << 8 | cls, c=length, d=header.tag, e=gap)
        admitted = self.model.take(header)
        if self.running[port]:
            self.free[port] = True
            if admitted:
                self.model.ports[port].dequeue()
        return admitted

    def quiet(self, cycles=64):
        self.op(OP_QUIET, c=cycles)

    def wait(self, cycles):
        self.op(OP_WAIT, c=cycles)

    def stop(self, mask):
        for port in range(hm.NUM_PORTS):
            if mask >> port & 1:
                self.running[port] = False
        self.op(OP_EGRESS, a=mask, c=0)

    def go(self, mask):
        for port in range(hm.NUM_PORTS):
            if mask >> port & 1 and not self.running[port]:
                self.release(port, hm.CELLS, emit=False)
                self.running[port] = True
        self.op(OP_EGRESS, a=mask, c=1)

    def plug(self, mask, cls):
        for port in range(hm.NUM_PORTS):
            if mask >> port & 1:
                # the testbench adds its count of held plugs to one class only
                assert not self.running[port] and self.plugged[port] is None
                self.plug_class[port] = cls
                self.plugged[port] = cls
                header = hm.Header(PLUG_TAG, plug_stream(port), port, cls, 64)
                assert self.model.take(header)
        self.op(OP_PLUG, a=mask, b=cls)

    def release(self, port, count, emit=True):
        """Let count headers leave a stopped port; as many leave its banks."""
        for _ in range(count):
            header = self.model.ports[port].dequeue()
            if header is None:
                break
            self.expected[port].append(header.tag)
        if emit:
            self.op(OP_RELEASE, a=port, c=count)

    def write(self, address, data, strobe=0xF):
        response = self.model.write(address, data, strobe)
        self.op(OP_WRITE, a=strobe, b=address, c=data, d=response)
        return response

    def read(self, address):
        data, response = self.model.read(address)
        flags = 0
        region, offset = divmod(address & 0xFFFC, hm.PORT_REGION)
        if 1 <= region <= hm.NUM_PORTS:
            port = region - 1
            cls = self.plugged[port]
            if cls is not None:
                qclass = self.model.ports[port].queue_class(cls)
                if offset in (hm.ENQ_COUNT + 4 * qclass, hm.DEQ_COUNT + 4 * qclass):
                    flags |= ADD_PORT_PLUGS
        if region == 0 and hm.ING_HEADERS <= offset < hm.ING_HEADERS + 16:
            flags |= ADD_STREAM_PLUGS
        self.op(OP_READ, a=flags, b=address, c=data, d=response)
        return data

    def read_port(self, port):
        """Every counter of one port."""
        for address in self.model.register_addresses():
            if address // hm.PORT_REGION == port + 1:
                self.read(address)

    def check(self, mask):
        """Compare the egress order of stopped-then-drained ports, forget the rest."""
        exact = 0
        for port in range(hm.NUM_PORTS):
            if not mask >> port & 1:
                continue
            assert self.running[port]
            if not self.free[port] and self.plug_class[port] is not None:
                exact |= 1 << port
                for tag in self.expected[port]:
                    self.op(OP_EXPECT, a=port, d=tag)
            self.expected[port] = []
            self.free[port] = False
            self.plug_class[port] = None
        self.op(OP_CHECK, a=exact, b=mask)

    def end(self):
        self.op(OP_END)

    def text(self, title):
        lines = [f"// generated by {COMMAND}; do not edit", f"// {title}"]
        lines += [f"{word:032x}" for word in self.ops]
        return "\n".join(lines) + "\n"


def random_length(rng):
    return rng.randrange(64, 9217)


# SCENARIOS

def fill_case(num_classes):
    """Fill every port with egress stopped, drain in strict priority, twice."""
    rng = random.Random(11)
    script = Script(hm.Hqm(num_classes), 0x01000000)

    script.note(1)
    script.stop(ALL_PORTS)
    script.plug(ALL_PORTS, 0)
    for _ in range(300):
        for port in range(hm.NUM_PORTS):
            script.send(port % 4, port, rng.randrange(8), random_length(rng))
    script.quiet()
    for port in range(hm.NUM_PORTS):
        script.read_port(port)
    script.go(ALL_PORTS)
    script.check(ALL_PORTS)
    for port in (0, 7):
        script.read_port(port)

    # same cells again with other data, under a configured split
    script.note(2)
    script.reset()
    for port in range(hm.NUM_PORTS):
        for qclass in range(num_classes):
            headroom = 16 + 4 * qclass
            watermark = 40 + 24 * ((qclass + port) % 8)
            script.write(hm.port_address(port, hm.CLASS_CFG + 4 * qclass),
                         watermark << 16 | headroom)
    script.stop(ALL_PORTS)
    script.plug(ALL_PORTS, num_classes - 1)
    weights = [1, 1, 2, 2, 3, 3, 4, 4]
    for _ in range(320):
        for port in range(hm.NUM_PORTS):
            cls = rng.choices(range(8), weights)[0]
            script.send(port % 4, port, cls, random_length(rng))
    script.quiet()
    for port in range(hm.NUM_PORTS):
        script.read_port(port)
    script.go(ALL_PORTS)
    script.check(ALL_PORTS)
    for port in range(hm.NUM_PORTS):
        script.read(hm.port_address(port, hm.CELLS_USED))
    for stream in range(hm.NUM_STREAMS):
        script.read(hm.ING_HEADERS + 4 * stream)
    script.end()
    return script


def admission_case(num_classes):
    """Admission at its limits, one port per scenario."""
    rng = random.Random(23)
    script = Script(hm.Hqm(num_classes), 0x02000000)
    top = num_classes - 1
    mid = min(3, top)

    # headroom 256 on one class
    script.note(1)
    port = 1
    script.write(hm.port_address(port, hm.CLASS_CFG + 4 * mid), 256 << 16 | 256)
    script.write(hm.port_address(port, hm.CLASS_CFG + 4 * top), 256 << 16 | 1)
    script.stop(1 << port)
    script.plug(1 << port, mid)
    others = [cls for cls in range(8) if min(cls, top) != mid]
    for index in range(300):
        cls = mid if index % 3 else rng.choice(others)
        script.send(port % 4, port, cls, random_length(rng))
    script.quiet()
    script.read_port(port)
    script.go(1 << port)
    script.check(1 << port)
    script.read_port(port)

    # watermark below headroom, watermark above it, and the shared rest
    script.note(2)
    script.reset()
    port = 2
    low, high = min(2, top), min(6, top)
    script.write(hm.port_address(port, hm.CLASS_CFG + 4 * low), 10 << 16 | 40)
    if high != low:
        script.write(hm.port_address(port, hm.CLASS_CFG + 4 * high), 50 << 16 | 10)
    script.stop(1 << port)
    script.plug(1 << port, 0)
    mix = [low] * 3 + [high] * 3 + [0, 1, 4, 5, 7]
    for _ in range(420):
        script.send(port % 4, port, rng.choice(mix), random_length(rng))
    script.quiet()
    script.read_port(port)
    script.go(1 << port)
    script.check(1 << port)

    # every class at its headroom and every cell used, then one dequeue
    script.note(3)
    script.reset()
    port = 3
    share = hm.CELLS // num_classes
    for qclass in range(num_classes):
        script.write(hm.port_address(port, hm.CLASS_CFG + 4 * qclass), 256 << 16 | share)
    script.stop(1 << port)
    script.plug(1 << port, 0)
    fill = [qclass for qclass in range(num_classes) for _ in range(share)]
    fill.remove(0)
    rng.shuffle(fill)
    for cls in fill:
        script.send(port % 4, port, cls, random_length(rng))
    script.send(port % 4, port, min(5, top), 64)
    script.quiet()
    script.read(hm.port_address(port, hm.CELLS_USED))
    script.release(port, 1)
    script.quiet()
    script.send(port % 4, port, top, 128)
    script.quiet()
    script.send(port % 4, port, top, 192)
    script.send(port % 4, port, min(4, top), 256)
    script.quiet()
    script.release(port, 2)
    script.quiet()
    script.send(port % 4, port, top, 320)
    script.send(port % 4, port, top, 384)
    script.send(port % 4, port, top, 448)
    script.quiet()
    script.read_port(port)
    script.go(1 << port)
    script.check(1 << port)

    # one port full with egress stopped while the others keep flowing
    script.note(4)
    script.reset()
    full = 4
    script.write(hm.port_address(6, hm.CLASS_CFG + 4 * min(1, top)), 0)
    script.stop(1 << full)
    script.plug(1 << full, 0)
    for index in range(300):
        script.send(0, full, rng.randrange(8), random_length(rng))
        flowing = [1, 2, 3, 5, 6, 7][index % 6]
        script.send(0, flowing, rng.randrange(8), random_length(rng))
        for stream in (1, 2, 3):
            flowing = [1, 2, 3, 5, 6, 7][(index + 2 * stream) % 6]
            script.send(stream, flowing, rng.randrange(8), random_length(rng))
    script.quiet()
    for port in range(hm.NUM_PORTS):
        script.read_port(port)
    script.go(1 << full)
    script.check(ALL_PORTS)
    for stream in range(hm.NUM_STREAMS):
        script.read(hm.ING_HEADERS + 4 * stream)

    # headroom raised while the port is full
    script.note(5)
    script.reset()
    port = 5
    raised = min(5, top)
    script.stop(1 << port)
    script.plug(1 << port, 0)
    for _ in range(299):
        script.send(port % 4, port, 0, random_length(rng))
    script.quiet()
    script.write(hm.port_address(port, hm.CLASS_CFG + 4 * raised), 256 << 16 | 100)
    for _ in range(5):
        script.send(port % 4, port, raised, random_length(rng))
    script.quiet()
    script.release(port, 10)
    script.quiet()
    for _ in range(12):
        script.send(port % 4, port, raised, random_length(rng))
    script.send(port % 4, port, 0, 64)
    script.quiet()
    script.read_port(port)
    script.release(port, 20)
    script.quiet()
    for _ in range(30):
        script.send(port % 4, port, raised, random_length(rng))
    script.quiet()
    script.read_port(port)
    script.go(1 << port)
    script.check(1 << port)

    # headroom sum refused
    script.note(6)
    port = 0
    for qclass in range(num_classes):
        script.write(hm.port_address(port, hm.CLASS_CFG + 4 * qclass), 256 << 16 | share)
    script.write(hm.port_address(port, hm.CLASS_CFG), 256 << 16 | (share + 1))
    script.write(hm.port_address(port, hm.CLASS_CFG), 0x00000100, 0x2)
    script.write(hm.port_address(port, hm.CLASS_CFG), 0x00000000, 0x1)
    script.write(hm.port_address(port, hm.CLASS_CFG + 4 * top), 0x00000100, 0x2)
    script.write(hm.port_address(port, hm.CLASS_CFG + 4 * top), 0x00000000, 0x3)
    script.write(hm.port_address(port, hm.CLASS_CFG), 256 << 16 | (2 * share), 0x1)
    script.read_port(port)

    # headroom changed on classes that hold headers, on every port
    script.note(7)
    script.reset()
    lowered = [1 + (port + 1) % top for port in range(hm.NUM_PORTS)]
    other = [1 + (port + 3) % top for port in range(hm.NUM_PORTS)]
    for port in range(hm.NUM_PORTS):
        script.write(hm.port_address(port, hm.CLASS_CFG + 4 * lowered[port]), 256 << 16 | 12)
        script.write(hm.port_address(port, hm.CLASS_CFG), 256 << 16 | 244)
    script.stop(ALL_PORTS)
    script.plug(ALL_PORTS, 0)
    for _ in range(12):
        for port in range(hm.NUM_PORTS):
            script.send(port % 4, port, lowered[port], random_length(rng))
    for port in range(hm.NUM_PORTS):
        script.send(port % 4, port, other[port], random_length(rng))
    script.quiet()

    # the excess of 12 moves into the shared use and fills the pool of 12
    for port in range(hm.NUM_PORTS):
        script.write(hm.port_address(port, hm.CLASS_CFG + 4 * lowered[port]), 256 << 16)
    for port in range(hm.NUM_PORTS):
        script.send(port % 4, port, lowered[port], random_length(rng))
        script.send(port % 4, port, other[port], random_length(rng))
    script.quiet()
    for port in range(hm.NUM_PORTS):
        script.read(hm.port_address(port, hm.DROP_COUNT + 4 * lowered[port]))

    # a class without excess gives 12 cells of headroom back to the pool
    for port in range(hm.NUM_PORTS):
        script.write(hm.port_address(port, hm.CLASS_CFG), 256 << 16 | 232)
    for _ in range(14):
        for port in range(hm.NUM_PORTS):
            script.send(port % 4, port, other[port], random_length(rng))
    script.quiet()

    # headroom raised to a class's whole count takes its excess back out
    for port in range(hm.NUM_PORTS):
        script.write(hm.port_address(port, hm.CLASS_CFG + 4 * other[port]), 256 << 16 | 12)
    for port in range(hm.NUM_PORTS):
        script.send(port % 4, port, other[port], random_length(rng))
        script.send(port % 4, port, lowered[port], random_length(rng))
    script.quiet()
    for port in range(hm.NUM_PORTS):
        for qclass in (lowered[port], other[port]):
            script.read(hm.port_address(port, hm.OCCUPANCY + 4 * qclass))
            script.read(hm.port_address(port, hm.DROP_COUNT + 4 * qclass))
    script.go(ALL_PORTS)
    script.check(ALL_PORTS)
    script.end()
    return script


def regmap_case(num_classes):
    """Every register, its reset value, strobes and error responses."""
    rng = random.Random(37)
    script = Script(hm.Hqm(num_classes), 0x03000000)

    script.note(1)
    for address in script.model.register_addresses():
        script.read(address)

    script.note(2)
    unmapped_top = [0x0008, 0x000C, 0x0020, 0x0100, 0x0FFC]
    unmapped_port = [0x020, 0x03C, 0x07C, 0x0BC, 0x0FC, 0x11C,
                     0x124, 0x128, 0x140, 0x200, 0x800, 0xFFC]
    unmapped_port = [offset for offset in unmapped_port
                     if script.model.ports[0].decode(offset) is None]
    for address in unmapped_top + [0x9000, 0xA004, 0xC120, 0xFFFC]:
        script.read(address)
        script.write(address, 0xFFFFFFFF)
    for port in (0, 3, 7):
        for offset in unmapped_port:
            script.read(hm.port_address(port, offset))
            script.write(hm.port_address(port, offset), 0x00400010)
    script.read(0x0001)
    script.read(0x0006)
    script.read(0x0013)

    script.note(3)
    for address in [hm.ID, hm.CONFIG, hm.ING_HEADERS, hm.ING_HEADERS + 12]:
        script.write(address, 0x12345678)
        script.read(address)
    for port in (0, 7):
        for base in (hm.ENQ_COUNT, hm.DEQ_COUNT, hm.DROP_COUNT, hm.OCCUPANCY):
            script.write(hm.port_address(port, base + 4 * (num_classes - 1)), 0x55)
        script.write(hm.port_address(port, hm.CELLS_USED), 0x1)
        script.read_port(port)

    script.note(4)
    for port in range(hm.NUM_PORTS):
        base = hm.port_address(port, hm.CLASS_CFG)
        script.write(base, 0xFFFFFFFF)
        script.write(base, 0xFE80FE20)
        script.read(base)
        script.write(base + 1, 0x01550199, 0x1)
        script.read(base)
        script.write(base + 2, 0x01550199, 0x2)
        script.read(base)
        script.write(base + 3, 0x01550199, 0x4)
        script.read(base)
        script.write(base, 0x01550199, 0x8)
        script.read(base)
        script.write(base, 0xFFFFFFFF, 0x0)
        script.read(base)
        for qclass in range(1, num_classes):
            value = rng.randrange(0, 1 << 9) << 16 | rng.randrange(0, 40)
            script.write(base + 4 * qclass, value, rng.choice([0x1, 0x3, 0x4, 0xC, 0xF]))
        for qclass in range(num_classes):
            script.read(base + 4 * qclass)

    script.note(5)
    port = 6
    base = hm.port_address(port, hm.CLASS_CFG)
    for qclass in range(num_classes):
        script.write(base + 4 * qclass, 0x01000000)
    script.write(base, 0x01000100)
    script.write(base + 4, 0x01000001)
    script.write(base + 4, 0x00000000, 0x0)
    script.write(base, 0x000000FF, 0x1)
    script.write(base, 0x000000FF, 0x3)
    script.write(base + 4, 0x00000001, 0x1)
    script.write(base + 4, 0x00000002, 0x1)
    script.write(base, 0x00000100, 0x2)
    script.write(base + 4, 0x00000000, 0x1)
    script.write(base, 0x00000100, 0x2)
    for qclass in range(num_classes):
        script.read(base + 4 * qclass)

    # counters and occupancy with headers held, on every port
    script.note(6)
    script.reset()
    script.stop(ALL_PORTS)
    script.plug(ALL_PORTS, 0)
    for port in range(hm.NUM_PORTS):
        for cls in range(8):
            for _ in range((port + cls) % 4 + 1):
                script.send(port % 4, port, cls, random_length(rng))
    script.quiet()
    for port in range(hm.NUM_PORTS):
        script.read_port(port)
    for stream in range(hm.NUM_STREAMS):
        script.read(hm.ING_HEADERS + 4 * stream)
    script.go(ALL_PORTS)
    script.check(ALL_PORTS)
    for port in (2, 5):
        script.read_port(port)

    script.note(7)
    script.reset()
    for address in script.model.register_addresses()[:20]:
        script.read(address)
    for port in range(hm.NUM_PORTS):
        script.read(hm.port_address(port, hm.CLASS_CFG))
    script.end()
    return script


def murphi_case(num_classes):
    """The model checkers' counterexamples, from tests/cases/murphi_*.txt."""
    rng = random.Random(41)
    script = Script(hm.Hqm(num_classes), 0x04000000)

    # two to four headers of one class into an idle port, one slot apart or more
    script.note(1)
    for index, (gap, count) in enumerate((gap, count) for gap in (0, 1, 2, 3, 4, 6, 9) for count in (2, 3, 4)):
        port = index % hm.NUM_PORTS
        stream = index % hm.NUM_STREAMS
        cls = (0, 2, 3, 5)[index % 4]
        for number in range(count):
            script.send(stream, port, cls, random_length(rng), gap if number else 0)
        script.quiet(48)
    for port in range(hm.NUM_PORTS):
        script.read_port(port)

    # a header into the cell of one that left, with other metadata
    script.note(2)
    script.reset()
    cls = min(5, num_classes - 1)
    for port in range(hm.NUM_PORTS):
        script.send(1, port, cls, 100)
        script.send(1, port, cls, 100)
        script.quiet(48)
        script.send(2, port, cls, 200)
        script.quiet(48)
        script.send(3, port, cls, 300, 0)
        script.send(3, port, cls, 400, 1)
        script.quiet(48)
    for port in (0, 5):
        script.read_port(port)

    # two classes at a headroom of 128 hold every cell, then one dequeue
    script.note(3)
    script.reset()
    port = 6
    low, high = 0, min(1, num_classes - 1)
    script.write(hm.port_address(port, hm.CLASS_CFG + 4 * low), 256 << 16 | 128)
    script.write(hm.port_address(port, hm.CLASS_CFG + 4 * high), 256 << 16 | 128)
    script.stop(1 << port)
    script.plug(1 << port, low)
    fill = [low] * 127 + [high] * 128
    rng.shuffle(fill)
    for cls in fill:
        script.send(port % 4, port, cls, random_length(rng))
    script.quiet()
    script.read(hm.port_address(port, hm.CELLS_USED))
    script.send(port % 4, port, high, 64)
    script.quiet()
    script.release(port, 1)
    script.quiet()
    script.send(port % 4, port, high, 128)
    script.send(port % 4, port, high, 192)
    script.send(port % 4, port, low, 256)
    script.quiet()
    script.read_port(port)
    script.go(1 << port)
    script.check(1 << port)
    script.read_port(port)
    script.end()
    return script


CASE_BUILDERS = {
    "fill": (fill_case, "fill every port with egress stopped and drain in strict priority, twice"),
    "admission": (admission_case, "admission at headroom, watermark and shared-pool limits"),
    "regmap": (regmap_case, "register map, reset values, strobes and error responses"),
    "murphi": (murphi_case, "counterexamples of the queue and slot models"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true",
                        help="fail if a committed case differs from a fresh one")
    args = parser.parse_args()
    num_classes = hm.package_num_classes(ROOT)
    stale = []
    for name, (builder, title) in CASE_BUILDERS.items():
        text = builder(num_classes).text(title)
        path = CASES / f"{name}.memh"
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(path.name)
        else:
            path.write_text(text)
            print(f"wrote {path.relative_to(ROOT)} ({text.count(chr(10)) - 2} operations)")
    if stale:
        print("stale cases: " + ", ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
