import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import hqm_model as hm  # noqa: E402
import gen_cases  # noqa: E402


def header(tag, cls, port=0, source=0):
    return hm.Header(tag, source, port, cls, 64)


def fill(port, cls, count, start=0):
    return [port.enqueue(header(start + index, cls)) for index in range(count)]


def test_default_config_is_one_shared_pool():
    port = hm.Port(8)
    assert all(fill(port, 3, 256))
    assert not port.enqueue(header(999, 0))
    assert port.dropped[0] == 1
    assert port.cells_used() == 256


def test_strict_priority_and_fifo_order():
    port = hm.Port(8)
    for tag, cls in enumerate([1, 5, 1, 7, 5, 0]):
        port.enqueue(header(tag, cls))
    order = [port.dequeue().tag for _ in range(6)]
    assert order == [3, 1, 4, 0, 2, 5]
    assert port.dequeue() is None
    assert port.dequeued == [1, 2, 0, 0, 0, 2, 0, 1]


def test_headroom_of_one_class_takes_every_cell():
    port = hm.Port(8)
    assert port.write_class_cfg(4, 256 << 16 | 256, 0xF) == hm.OKAY
    assert not port.enqueue(header(0, 2))
    assert all(fill(port, 4, 256, start=1))
    assert not port.enqueue(header(500, 4))


def test_watermark_below_headroom_keeps_the_headroom():
    port = hm.Port(8)
    port.write_class_cfg(2, 10 << 16 | 40, 0xF)
    results = fill(port, 2, 50)
    assert results.count(True) == 40 and all(results[:40])


def test_watermark_above_headroom_uses_the_shared_pool():
    port = hm.Port(8)
    port.write_class_cfg(6, 50 << 16 | 10, 0xF)
    assert fill(port, 6, 60).count(True) == 50
    assert fill(port, 0, 300, start=100).count(True) == (256 - 10) - (50 - 10)
    assert port.cells_used() == 256


def test_every_class_at_headroom_then_one_dequeue():
    port = hm.Port(8)
    for qclass in range(8):
        port.write_class_cfg(qclass, 256 << 16 | 32, 0xF)
    for qclass in range(8):
        assert all(fill(port, qclass, 32, start=100 * qclass))
    assert port.cells_used() == 256
    assert not port.enqueue(header(900, 5))
    assert port.dequeue().cls == 7
    assert port.enqueue(header(901, 7))
    assert not port.enqueue(header(902, 7))


def test_headroom_raised_while_full_waits_for_free_cells():
    port = hm.Port(8)
    fill(port, 0, 256)
    assert port.write_class_cfg(5, 256 << 16 | 100, 0xF) == hm.OKAY
    assert not port.enqueue(header(1000, 5))
    for _ in range(10):
        port.dequeue()
    assert fill(port, 5, 12, start=2000).count(True) == 10
    assert not port.enqueue(header(3000, 0))


def test_headroom_sum_over_256_is_refused():
    port = hm.Port(8)
    for qclass in range(8):
        assert port.write_class_cfg(qclass, 32, 0xF) == hm.OKAY
    assert port.write_class_cfg(0, 33, 0xF) == hm.SLVERR
    assert port.class_cfg(0) == 32
    assert port.write_class_cfg(0, 0x100, 0x2) == hm.SLVERR
    assert port.write_class_cfg(0, 0xFF, 0x0) == hm.OKAY
    assert port.class_cfg(0) == 32


def test_partial_strobes_merge_bytes():
    port = hm.Port(8)
    assert port.write_class_cfg(1, 0x01550199, 0x1) == hm.OKAY
    assert port.class_cfg(1) == 0x01000099
    assert port.write_class_cfg(1, 0xFFFFFFFF, 0x4) == hm.OKAY
    assert port.class_cfg(1) == 0x01FF0099
    assert port.write_class_cfg(1, 0x0, 0x8) == hm.OKAY
    assert port.class_cfg(1) == 0x00FF0099


def test_classes_above_num_classes_share_the_last_queue():
    port = hm.Port(4)
    port.enqueue(header(0, 6))
    port.enqueue(header(1, 3))
    assert port.count(3) == 2
    assert [port.dequeue().cls, port.dequeue().cls] == [6, 3]


def test_register_map():
    block = hm.Hqm(8)
    assert block.read(0x0000) == (0x48514D00, hm.OKAY)
    assert block.read(0x0004) == (0x488, hm.OKAY)
    assert block.read(0x0003) == (0x48514D00, hm.OKAY)
    assert block.read(0x0008) == (0, hm.DECERR)
    assert block.read(0x9000) == (0, hm.DECERR)
    assert block.read(0x8000) == (0x01000000, hm.OKAY)
    assert block.read(0x8120) == (0, hm.OKAY)
    assert block.read(0x8124) == (0, hm.DECERR)
    assert block.read(0x1020) == (0, hm.DECERR)
    assert block.write(0x0000, 1) == hm.SLVERR
    assert block.write(0x1040, 1) == hm.SLVERR
    assert block.write(0x1124, 1) == hm.DECERR
    assert block.write(0xF000, 1) == hm.DECERR
    assert len(block.register_addresses()) == 6 + 8 * (5 * 8 + 1)


def test_num_classes_4_register_map():
    block = hm.Hqm(4)
    assert block.read(0x0004)[0] & 0xF == 4
    assert block.read(0x1010) == (0, hm.DECERR)
    assert block.read(0x104C) == (0, hm.OKAY)
    assert block.read(0x1050) == (0, hm.DECERR)


def test_counters_and_ingress_headers():
    block = hm.Hqm(8)
    block.take(hm.Header(1, 2, 5, 3, 64))
    block.take(hm.Header(2, 2, 5, 3, 64))
    assert block.read(0x0018) == (2, hm.OKAY)
    assert block.read(0x604C) == (2, hm.OKAY)
    assert block.read(0x610C) == (2, hm.OKAY)
    assert block.read(0x6120) == (2, hm.OKAY)
    block.core_reset()
    assert block.read(0x604C) == (0, hm.OKAY)


def test_counters_wrap():
    port = hm.Port(8)
    port.enqueued[0] = 0xFFFFFFFF
    port.enqueue(header(0, 0))
    assert port.enqueued[0] == 0


def test_package_num_classes():
    assert 4 <= hm.package_num_classes() <= 8


@pytest.mark.parametrize("name", sorted(gen_cases.CASE_BUILDERS))
def test_committed_cases_are_current(name):
    builder, title = gen_cases.CASE_BUILDERS[name]
    text = builder(hm.package_num_classes()).text(title)
    path = gen_cases.CASES / f"{name}.memh"
    assert path.read_text() == text


@pytest.mark.parametrize("num_classes", [4, 8])
def test_cases_build_for_any_class_count(num_classes):
    for builder, _ in gen_cases.CASE_BUILDERS.values():
        script = builder(num_classes)
        assert script.ops[0] >> 120 == gen_cases.OP_CLASSES
        assert script.ops[-1] >> 120 == gen_cases.OP_END


def test_headroom_changed_under_stored_headers_moves_the_excess():
    port = hm.Port(8)
    port.write_class_cfg(2, 256 << 16 | 12, 0xF)
    port.write_class_cfg(0, 256 << 16 | 244, 0xF)
    assert all(fill(port, 2, 12))
    assert not port.enqueue(header(100, 4))
    assert port.write_class_cfg(2, 256 << 16, 0xF) == hm.OKAY
    assert (port.shared_use(), port.shared_pool()) == (12, 12)
    assert not port.enqueue(header(101, 2))
    assert port.write_class_cfg(0, 256 << 16 | 232, 0xF) == hm.OKAY
    assert fill(port, 4, 14, start=200).count(True) == 12
    assert port.write_class_cfg(4, 256 << 16 | 12, 0xF) == hm.OKAY
    assert (port.shared_use(), port.shared_pool()) == (12, 12)
    assert not port.enqueue(header(300, 4))


# SLOT LEVEL

def run_until_placed(port, limit=400):
    """Slots until the waiting header has its cell; the headers read meanwhile."""
    read = []
    while port.waiting is not None:
        assert len(read) < limit
        read.append(port.slot())
    return read


def tags(items):
    return [None if item is None else item.tag for item in items]


def filled_port(revision):
    """Every cell used with the egress stopped, so bank 0 fills first."""
    port = hm.Port(8, revision)
    for tag in range(hm.CELLS):
        assert port.offer(header(tag, 0))
        assert port.slot(egress_room=False) is None
    assert list(port.stored_cells[0]) == list(range(hm.CELLS))
    return port


def arrival_after_first_dequeue(revision):
    port = filled_port(revision)
    first = [port.slot(), port.slot()]
    assert tags(first) == [0, 1]
    assert port.offer(header(1000, 0))
    read = first + run_until_placed(port)
    return port, read


def test_revision_defaults_to_a0():
    assert hm.Port(8).revision == "a0"
    assert {port.revision for port in hm.Hqm(8).ports} == {"a0"}
    block = hm.Hqm(8, revision="b0")
    block.core_reset()
    assert {port.revision for port in block.ports} == {"b0"}
    with pytest.raises(ValueError):
        hm.Port(8, revision="c0")


def test_read_cell_frees_two_slots_later():
    port = filled_port("a0")
    port.slot()
    assert not port.offer(header(900, 0))
    port.slot()
    assert port.offer(header(901, 0))
    with pytest.raises(RuntimeError):
        port.offer(header(902, 0))


def test_a0_arrival_waits_until_the_dequeue_leaves_bank_0():
    port, read = arrival_after_first_dequeue("a0")
    assert port.enqueue_waits[-1] == 126
    assert port.stored_cells[0][-1] == 0
    assert tags(read) == list(range(len(read)))
    assert port.dequeue_holds == []


def test_b0_arrival_wins_its_third_conflict():
    port, read = arrival_after_first_dequeue("b0")
    assert port.enqueue_waits[-1] == 2
    assert port.stored_cells[0][-1] == 0
    assert tags(read) == [0, 1, 2, 3, None]
    assert port.loss_count == 0
    assert port.slot().tag == 4
    assert port.dequeue_holds == [1]


def test_b0_loss_count_clears_when_the_enqueue_goes():
    port = filled_port("b0")
    port.slot()
    port.slot()
    assert port.offer(header(1000, 0))
    port.slot()
    assert port.slot(egress_room=False) is None
    assert port.waiting is None and port.loss_count == 0
    assert port.offer(header(1001, 0))
    assert tags(run_until_placed(port)) == [3, 4, None]
    assert port.enqueue_waits[-2:] == [1, 2]


def test_b0_sustained_conflicts_read_two_slots_of_three():
    port, _ = arrival_after_first_dequeue("b0")
    read = []
    for tag in range(2000, 2030):
        assert port.offer(header(tag, 0))
        read += run_until_placed(port)
    assert port.enqueue_waits[-30:] == [2] * 30
    assert len(read) == 90 and read.count(None) == 30
    assert all(hm.bank_of(cell) == 0 for cell in list(port.stored_cells[0])[-30:])


@pytest.mark.parametrize("revision", hm.REVISIONS)
def test_slot_level_keeps_order_per_class(revision):
    rng = random.Random(5)
    port = hm.Port(4, revision)
    admitted = [[] for _ in range(4)]
    read = [[] for _ in range(4)]
    for tag in range(hm.CELLS):
        cls = rng.randrange(4)
        if port.offer(header(tag, cls)):
            admitted[cls].append(tag)
        port.slot(egress_room=False)
    for tag in range(hm.CELLS, 3000):
        if port.waiting is None and rng.random() < 0.8:
            cls = rng.randrange(4)
            if port.offer(header(tag, cls)):
                admitted[cls].append(tag)
        item = port.slot(egress_room=rng.random() < 0.9)
        if item is not None:
            read[item.cls].append(item.tag)
    while any(port.stored_cells) or port.waiting is not None:
        item = port.slot()
        if item is not None:
            read[item.cls].append(item.tag)
    port.slot()
    assert read == admitted
    assert port.cells_used() == 0
    assert max(port.enqueue_waits) > 2 if revision == "a0" else max(port.enqueue_waits) == 2
    if revision == "b0":
        assert port.dequeue_holds and max(port.dequeue_holds) == 1
    else:
        assert port.dequeue_holds == []
