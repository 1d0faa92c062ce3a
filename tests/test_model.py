"""Reference model tests"""

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import llc_bank as bank_model  # noqa: E402
from llc_bank import (  # noqa: E402
    EXCLUSIVE, FLUSH, INVALID, MODIFIED, READ_SHARED, READ_UNIQUE, SHARED, WRITE_LINE,
    LlcBank,
)


def address(tag, set_index, bank=0):
    return (tag << 21) | (bank << 13) | (set_index << 6)


def fmap(op, set_index=0, way=0, entry=0):
    return op | (set_index << 3) | (way << 10) | (entry << 13)


def beats(response):
    return [(beat.data, beat.err, beat.last) for beat in response.beats]


@pytest.fixture
def bank():
    return LlcBank(bank_id=0)


# Addresses

def test_address_fields():
    assert bank_model.decode(0x0000_0020_0040) == (1, 0, 1)
    assert bank_model.decode(0xFFF_FFFF_FFFF) == (0x7F, 0xFF, 0x7FFFFF)
    assert bank_model.line_address(1, 0x5A, 9) == 0x8000 | 0x2D00 | 9


# Reads and writes

def test_read_miss_fills_then_hits(bank):
    line = address(7, 5)
    bank.memory.write(line >> 6, (0xA0, 0xA1))

    assert beats(bank.request(READ_SHARED, line, 3)) == [(0xA0, False, False), (0xA1, False, True)]
    assert bank.fill_requests == [line >> 6]
    assert bank.lines[5][0].state == SHARED

    assert beats(bank.request(READ_SHARED, line | 0x3F, 4)) == [(0xA0, False, False), (0xA1, False, True)]
    assert bank.fill_requests == [line >> 6]


def test_read_unique_upgrades_shared_line(bank):
    bank.request(READ_SHARED, address(7, 5), 1)
    bank.request(READ_UNIQUE, address(7, 5), 2)
    assert bank.lines[5][0].state == EXCLUSIVE
    assert len(bank.fill_requests) == 1


def test_read_unique_miss_is_exclusive(bank):
    bank.request(READ_UNIQUE, address(2, 5), 1)
    assert bank.lines[5][0].state == EXCLUSIVE


def test_write_line_miss_allocates_without_fill(bank):
    response = bank.request(WRITE_LINE, address(3, 8), 9, (0x11, 0x22))
    assert response.id == 9
    assert beats(response) == [(0, False, True)]
    assert bank.fill_requests == []
    assert bank.lines[8][0].state == MODIFIED
    assert beats(bank.request(READ_SHARED, address(3, 8), 10)) == [(0x11, False, False), (0x22, False, True)]


# Replacement

def fill_set(bank, set_index, op=READ_SHARED):
    for tag in range(8):
        bank.request(op, address(tag, set_index), tag, (tag, tag))


def test_victim_after_ways_filled_in_order(bank):
    # Accesses to ways 0 to 7 leave every tree node pointing at its lower
    # half, so the victim is way 0
    fill_set(bank, 3)
    assert [line.tag for line in bank.lines[3]] == list(range(8))
    bank.request(READ_SHARED, address(8, 3), 20)
    assert bank.lines[3][0].tag == 8


def test_victim_after_rehit_of_way_0(bank):
    # After way 0 is hit again, the root points right, node 2 points to ways
    # 4 and 5 (last access 7), node 5 points to way 4 (last access 5)
    fill_set(bank, 3)
    bank.request(READ_SHARED, address(0, 3), 20)
    bank.request(READ_SHARED, address(8, 3), 21)
    assert bank.lines[3][4].tag == 8
    assert bank.lines[3][0].tag == 0


def test_dirty_victim_written_back_with_rebuilt_address():
    bank = LlcBank(bank_id=0x5A)
    for tag in range(8):
        bank.request(WRITE_LINE, address(tag, 9, 0x5A), tag, (0x100 + tag, 0x200 + tag))
    bank.request(READ_SHARED, address(8, 9, 0x5A), 30)
    assert len(bank.writebacks) == 1
    writeback = bank.writebacks[0]
    assert writeback.address == (0x5A << 7) | 9
    assert writeback.beats == [0x100, 0x200]
    assert writeback.errors == [False, False]
    assert bank.fill_requests == [(8 << 15) | (0x5A << 7) | 9]


def test_flush(bank):
    bank.request(WRITE_LINE, address(4, 1), 1, (5, 6))
    assert beats(bank.request(FLUSH, address(4, 1), 2)) == [(0, False, True)]
    assert [(wb.address, wb.beats) for wb in bank.writebacks] == [((4 << 15) | 1, [5, 6])]
    assert bank.lines[1][0].state == INVALID

    bank.request(FLUSH, address(4, 1), 3)
    assert len(bank.writebacks) == 1

    bank.request(READ_SHARED, address(4, 1), 4)
    bank.request(FLUSH, address(4, 1), 5)
    assert len(bank.writebacks) == 1
    assert bank.lines[1][0].state == INVALID


def test_misrouted_request():
    bank = LlcBank(bank_id=3)
    assert beats(bank.request(READ_SHARED, address(1, 2, 4), 7)) == [(0, True, False), (0, True, True)]
    assert beats(bank.request(WRITE_LINE, address(1, 2, 4), 8, (1, 1))) == [(0, True, True)]
    assert bank.fill_requests == []
    assert bank.lines[2][0].state == INVALID
    assert bank.apb_read(bank_model.REG_IRQ_STATUS) == (bank_model.IRQ_MISROUTE, False)


# Fault map

def test_retired_way_is_skipped(bank):
    assert bank.apb_write(bank_model.REG_FMAP_CMD, fmap(bank_model.FMAP_RETIRE_LINE, 2, 0)) is False
    bank.request(READ_SHARED, address(1, 2), 1)
    assert bank.lines[2][0].state == INVALID
    assert bank.lines[2][1].tag == 1
    bank.apb_write(bank_model.REG_FMAP_SEL, 2)
    assert bank.apb_read(bank_model.REG_FMAP_LINES) == (0x1, False)


def test_retire_writes_back_dirty_line(bank):
    bank.request(WRITE_LINE, address(1, 2), 1, (7, 8))
    bank.apb_write(bank_model.REG_FMAP_CMD, fmap(bank_model.FMAP_RETIRE_LINE, 2, 0))
    assert [wb.beats for wb in bank.writebacks] == [[7, 8]]
    assert beats(bank.request(READ_SHARED, address(1, 2), 2))[0][1] is False
    assert bank.lines[2][1].tag == 1


def test_disable_way_writes_back_every_set(bank):
    bank.request(WRITE_LINE, address(1, 0), 1, (1, 1))
    bank.request(WRITE_LINE, address(2, 127), 2, (2, 2))
    bank.apb_write(bank_model.REG_FMAP_CMD, fmap(bank_model.FMAP_DISABLE_WAY, 0, 0))
    assert sorted(wb.address for wb in bank.writebacks) == [(1 << 15) | 0, (2 << 15) | 127]
    bank.apb_write(bank_model.REG_FMAP_SEL, 127)
    assert bank.apb_read(bank_model.REG_FMAP_LINES) == (0x100, False)

    bank.apb_write(bank_model.REG_FMAP_CMD, fmap(bank_model.FMAP_ENABLE_WAY, 0, 0))
    assert bank.apb_read(bank_model.REG_FMAP_LINES) == (0, False)


def test_set_without_allocatable_way(bank):
    for way in range(8):
        bank.fmap_command(bank_model.FMAP_DISABLE_WAY, way=way)
    bank.memory.write(address(5, 0) >> 6, (0x55, 0x66))

    assert beats(bank.request(READ_SHARED, address(5, 0), 1)) == [(0x55, False, False), (0x66, False, True)]
    bank.request(READ_SHARED, address(5, 0), 2)
    assert bank.fill_requests == [address(5, 0) >> 6] * 2

    assert beats(bank.request(WRITE_LINE, address(6, 0), 3, (9, 10))) == [(0, False, True)]
    assert [(wb.address, wb.beats) for wb in bank.writebacks] == [(address(6, 0) >> 6, [9, 10])]


# Errors

def test_corrected_errors_migrate_line(bank):
    bank.request(WRITE_LINE, address(3, 4), 1, (0x30, 0x31))
    bank.inject_data_fault(4, 0, 1, bits=1)

    # The default threshold is 3, so the fourth counted read migrates
    for read in range(3):
        assert beats(bank.request(READ_SHARED, address(3, 4), 2)) == [(0x30, False, False), (0x31, False, True)]
        assert bank.apb_read(bank_model.REG_SPARE_VALID) == (0, False)
    bank.request(READ_SHARED, address(3, 4), 3)
    assert bank.apb_read(bank_model.REG_SPARE_VALID) == (1, False)
    assert bank.apb_read(bank_model.REG_STATUS) == (0x101, False)
    assert bank.retired[4][0]
    assert bank.lines[4][0].state == INVALID
    assert bank.irq_status & bank_model.IRQ_MIGRATED
    assert bank.apb_read(bank_model.REG_LOG_COUNT) == (4, False)

    # The CAM matches set and tag, so the same tag in another set misses
    bank.request(READ_SHARED, address(3, 5), 6)
    assert bank.fill_requests[-1] == address(3, 5) >> 6

    # The spare copy has no fault and keeps the M state
    assert beats(bank.request(READ_SHARED, address(3, 4), 4)) == [(0x30, False, False), (0x31, False, True)]
    assert bank.apb_read(bank_model.REG_LOG_COUNT) == (4, False)
    bank.request(FLUSH, address(3, 4), 5)
    assert [wb.beats for wb in bank.writebacks] == [[0x30, 0x31]]
    assert bank.apb_read(bank_model.REG_SPARE_VALID) == (0, False)


def test_write_line_hits_spare_line(bank):
    bank.apb_write(bank_model.REG_ERR_THRESHOLD, 0)
    bank.request(READ_SHARED, address(3, 4), 1)
    bank.inject_data_fault(4, 0, 0, bits=1)
    bank.request(READ_SHARED, address(3, 4), 2)
    assert bank.spares[0] is not None

    bank.request(WRITE_LINE, address(3, 4), 3, (0x77, 0x78))
    assert all(line.state == INVALID for line in bank.lines[4])
    assert bank.spares[0].state == MODIFIED
    assert beats(bank.request(READ_SHARED, address(3, 4), 4)) == [(0x77, False, False), (0x78, False, True)]


def test_migration_without_free_spare():
    bank = LlcBank(spare_lines=16)
    for entry in range(16):
        bank.apb_write(bank_model.REG_FMAP_CMD, fmap(bank_model.FMAP_SPARE_BAD, entry=entry))
    assert bank.apb_read(bank_model.REG_FMAP_SPARE) == (0xFFFF, False)
    bank.apb_write(bank_model.REG_ERR_THRESHOLD, 0)
    bank.request(WRITE_LINE, address(1, 7), 1, (1, 2))
    bank.inject_data_fault(7, 0, 0, bits=1)

    bank.request(READ_SHARED, address(1, 7), 2)
    assert [wb.beats for wb in bank.writebacks] == [[1, 2]]
    assert bank.retired[7][0]
    assert bank.irq_status & bank_model.IRQ_SPARE_EMPTY


def migrated_dirty_line(bank, tag, set_index):
    """Write a line, then move it to a spare entry with one corrected read."""
    bank.apb_write(bank_model.REG_ERR_THRESHOLD, 0)
    bank.request(WRITE_LINE, address(tag, set_index), 1, (0x60 + tag, 0x70 + tag))
    way = bank._lookup(set_index, tag)[1]
    bank.inject_data_fault(set_index, way, 0, bits=1)
    bank.request(READ_SHARED, address(tag, set_index), 2)
    where = bank._lookup(set_index, tag)
    assert where[0] == "spare"
    bank.apb_write(bank_model.REG_ERR_THRESHOLD, 3)
    return way, where[1]


def test_patrol_rewrites_corrected_spare_entry(bank):
    way, entry = migrated_dirty_line(bank, 3, 4)
    bank.apb_write(bank_model.REG_LOG_COUNT, 0)
    bank.inject_spare_fault(entry, 0, half=1)
    bank.patrol_pass()
    assert bank.apb_read(bank_model.REG_LOG_INFO) == (5 | (4 << 4) | (entry << 14), False)
    assert bank.table[("spare", entry)] == 1
    assert bank.apb_read(bank_model.REG_LOG_COUNT) == (1, False)

    # A second flip in the same half finds a rewritten entry
    bank.inject_spare_fault(entry, 0, half=1)
    assert beats(bank.request(READ_SHARED, address(3, 4), 3)) == [(0x63, False, False), (0x73, False, True)]
    assert bank.retired[4][way]


def test_spare_entry_without_patrol_gathers_flips(bank):
    way, entry = migrated_dirty_line(bank, 3, 4)
    bank.inject_spare_fault(entry, 0)
    bank.request(READ_SHARED, address(3, 4), 3)
    bank.inject_spare_fault(entry, 0)
    response = bank.request(READ_SHARED, address(3, 4), 4)
    assert [beat.err for beat in response.beats] == [True, False]


def test_spare_read_hits_are_not_counted(bank):
    way, entry = migrated_dirty_line(bank, 3, 4)
    bank.apb_write(bank_model.REG_ERR_THRESHOLD, 0)
    bank.inject_spare_fault(entry, 1)
    for read in range(6):
        assert beats(bank.request(READ_SHARED, address(3, 4), 3)) == [(0x63, False, False), (0x73, False, True)]
    assert ("spare", entry) not in bank.table
    assert bank.apb_read(bank_model.REG_FMAP_SPARE) == (0, False)
    assert bank.apb_read(bank_model.REG_LOG_INFO) == (5 | (4 << 4) | (entry << 14), False)

    # The patrol counts it once, past a threshold of 0
    bank.patrol_pass()
    assert bank.apb_read(bank_model.REG_FMAP_SPARE) == (1 << entry, False)


def test_spare_entry_past_threshold_is_marked_bad(bank):
    way, entry = migrated_dirty_line(bank, 3, 4)
    bank.request(WRITE_LINE, address(3, 4), 3, (0x91, 0x92))
    assert bank.spares[entry].state == MODIFIED

    # Counts 1 to 3 keep the entry at a threshold of 3
    for visit in range(3):
        bank.inject_spare_fault(entry, visit % 2, half=visit % 2)
        bank.patrol_pass()
        assert bank.table[("spare", entry)] == visit + 1
        assert bank.apb_read(bank_model.REG_FMAP_SPARE) == (0, False)
    assert bank.writebacks == []

    # The fourth writes the M line back, frees the entry and marks it bad
    bank.inject_spare_fault(entry, 1)
    bank.patrol_pass()
    assert [(wb.address, wb.beats, wb.errors) for wb in bank.writebacks] == [
        (address(3, 4) >> 6, [0x91, 0x92], [False, False])]
    assert bank.apb_read(bank_model.REG_FMAP_SPARE) == (1 << entry, False)
    assert bank.apb_read(bank_model.REG_SPARE_VALID) == (0, False)
    assert ("spare", entry) not in bank.table
    bank.apb_write(bank_model.REG_FMAP_SEL, 4)
    assert bank.apb_read(bank_model.REG_FMAP_LINES) == (1 << way, False)

    # The next read misses and fills another way from what memory took
    bank.memory.write(bank.writebacks[0].address, bank.writebacks[0].beats)
    assert beats(bank.request(READ_SHARED, address(3, 4), 4)) == [(0x91, False, False), (0x92, False, True)]
    assert bank.fill_requests == [address(3, 4) >> 6]
    where = bank._lookup(4, 3)
    assert where[0] == "way" and where[1] != way


def test_spare_row_with_uncorrectable_half_is_not_rewritten(bank):
    way, entry = migrated_dirty_line(bank, 3, 4)
    bank.inject_spare_fault(entry, 0, half=0)
    bank.inject_spare_fault(entry, 0, half=1, bits=2)
    bank.inject_spare_fault(entry, 1, half=0)
    bank.scrub_spare(entry)
    assert bank.apb_read(bank_model.REG_LOG_INFO) == (6 | (4 << 4) | (entry << 14), False)
    assert bank.table[("spare", entry)] == 1
    assert (entry, 0, 0) in bank.spare_faults and (entry, 1, 0) not in bank.spare_faults

    response = bank.request(READ_SHARED, address(3, 4), 3)
    assert [(beat.data, beat.err) for beat in response.beats] == [(None, True), (0x73, False)]
    bank.request(FLUSH, address(3, 4), 4)
    assert bank.writebacks[-1].errors == [True, False]


def test_uncorrectable_data_word(bank):
    bank.request(WRITE_LINE, address(2, 10), 1, (0x40, 0x41))
    bank.inject_data_fault(10, 0, 0, bits=2)

    response = bank.request(READ_SHARED, address(2, 10), 2)
    assert [beat.err for beat in response.beats] == [True, False]
    assert response.beats[1].data == 0x41
    assert bank.irq_status & bank_model.IRQ_UE
    assert bank.apb_read(bank_model.REG_LOG_INFO) == (2 | (10 << 4), False)

    bank.request(FLUSH, address(2, 10), 3)
    assert bank.writebacks[0].errors == [True, False]


def test_fill_error_is_stored_poisoned(bank):
    line = address(5, 11)
    bank.memory.write(line >> 6, (0x50, 0x51), (False, True))

    response = bank.request(READ_SHARED, line, 1)
    assert [(beat.data, beat.err) for beat in response.beats] == [(0x50, False), (None, True)]
    assert bank.apb_read(bank_model.REG_LOG_INFO) == (7 | (11 << 4), False)

    bank.memory.write(line >> 6, (0x50, 0x51))
    response = bank.request(READ_SHARED, line, 2)
    assert [beat.err for beat in response.beats] == [False, True]
    assert len(bank.fill_requests) == 1


def test_tag_loss(bank):
    bank.request(WRITE_LINE, address(1, 6), 1, (1, 1))
    bank.request(WRITE_LINE, address(2, 6), 2, (2, 2))
    bank.inject_tag_fault(6, 1, bits=2)

    # The miss that finds the damaged entry retires its way without a writeback
    assert beats(bank.request(READ_SHARED, address(3, 6), 3)) == [(0, True, False), (0, True, True)]
    assert bank.fill_requests == []
    assert bank.writebacks == []
    assert bank.irq_status & bank_model.IRQ_TAGLOSS
    assert bank.apb_read(bank_model.REG_LOG_INFO) == (8 | (6 << 4) | (1 << 11), False)
    bank.apb_write(bank_model.REG_FMAP_SEL, 6)
    assert bank.apb_read(bank_model.REG_FMAP_LINES) == ((1 << 16) | 0x2, False)

    # Hits in other ways are served while the flag is set
    assert beats(bank.request(READ_SHARED, address(1, 6), 4)) == [(1, False, False), (1, False, True)]

    bank.apb_write(bank_model.REG_LOSS_CLEAR, 6)
    assert bank.apb_read(bank_model.REG_FMAP_LINES) == (0x2, False)
    assert beats(bank.request(READ_SHARED, address(3, 6), 5))[1] == (0, False, True)
    assert bank.fill_requests == [address(3, 6) >> 6]
    assert bank.lines[6][2].tag == 3


# Registers

def test_apb_registers(bank):
    assert bank.apb_read(bank_model.REG_ID) == (0x4C4C4301, False)
    assert bank.apb_read(bank_model.REG_CTRL) == (1, False)
    assert bank.apb_read(bank_model.REG_SCRUB_INTERVAL) == (0x100, False)
    bank.apb_write(bank_model.REG_SCRUB_INTERVAL, 0)
    assert bank.apb_read(bank_model.REG_SCRUB_INTERVAL) == (1, False)
    assert bank.apb_read(0x040) == (0, True)
    assert bank.apb_write(0x040, 1) is True

    assert bank.apb_write(bank_model.REG_ID, 0) is False
    assert bank.apb_read(bank_model.REG_ID) == (0x4C4C4301, False)

    bank.request(READ_SHARED, address(1, 1, 9), 1)
    assert not bank.irq
    bank.apb_write(bank_model.REG_IRQ_ENABLE, bank_model.IRQ_MISROUTE)
    assert bank.irq
    bank.apb_write(bank_model.REG_IRQ_STATUS, bank_model.IRQ_CE)
    assert bank.irq
    bank.apb_write(bank_model.REG_IRQ_STATUS, bank_model.IRQ_MISROUTE)
    assert not bank.irq


def test_reset_clears_cache_and_fault_map(bank):
    bank.request(WRITE_LINE, address(1, 1), 1, (1, 1))
    bank.fmap_command(bank_model.FMAP_DISABLE_WAY, way=3)
    bank.reset()
    assert bank.lines[1][0].state == INVALID
    assert bank.writebacks == []
    assert not any(bank.disabled)
