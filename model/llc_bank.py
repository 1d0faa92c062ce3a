"""LLC bank reference model"""

from dataclasses import dataclass, field

SETS = 128
WAYS = 8
TABLE_ENTRIES = 16
COUNT_LIMIT = 15

READ_SHARED, READ_UNIQUE, WRITE_LINE, FLUSH = range(4)
INVALID, SHARED, EXCLUSIVE, MODIFIED = range(4)

# IRQ_STATUS bits
IRQ_CE = 1 << 0
IRQ_UE = 1 << 1
IRQ_MIGRATED = 1 << 2
IRQ_SPARE_EMPTY = 1 << 3
IRQ_TAGLOSS = 1 << 4
IRQ_MISROUTE = 1 << 5
IRQ_BIST_DONE = 1 << 6

# LOG_INFO kinds
LOG_DATA_CE = 1
LOG_DATA_UE = 2
LOG_TAG_CE = 3
LOG_TAG_UE = 4
LOG_SPARE_CE = 5
LOG_SPARE_UE = 6
LOG_FILL_ERR = 7
LOG_VICTIM_TAG_UE = 8

# FMAP_CMD ops
FMAP_RETIRE_LINE = 1
FMAP_DISABLE_WAY = 2
FMAP_SPARE_BAD = 3
FMAP_RESTORE_LINE = 4
FMAP_ENABLE_WAY = 5
FMAP_SPARE_GOOD = 6

# APB offsets
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_SCRUB_INTERVAL = 0x00C
REG_ERR_THRESHOLD = 0x010
REG_IRQ_STATUS = 0x014
REG_IRQ_ENABLE = 0x018
REG_LOG_INFO = 0x01C
REG_LOG_COUNT = 0x020
REG_FMAP_CMD = 0x024
REG_FMAP_SEL = 0x028
REG_FMAP_LINES = 0x02C
REG_FMAP_SPARE = 0x030
REG_SPARE_VALID = 0x034
REG_LOSS_CLEAR = 0x038

ID_VALUE = 0x4C4C4301


def decode(address):
    """Split a byte address into (set, bank select, tag)."""
    return (address >> 6) & 0x7F, (address >> 13) & 0xFF, (address >> 21) & 0x7FFFFF


def line_address(tag, bank_id, set_index):
    """Rebuild addr[43:6] from a tag entry."""
    return (tag << 15) | (bank_id << 7) | set_index


@dataclass
class Beat:
    data: int
    err: bool
    last: bool


@dataclass
class Response:
    id: int
    beats: list


@dataclass
class Writeback:
    address: int
    beats: list
    errors: list


@dataclass
class Line:
    state: int = INVALID
    tag: int = 0
    beats: list = field(default_factory=lambda: [0, 0])
    poison: list = field(default_factory=lambda: [False, False])


@dataclass
class SpareLine(Line):
    set: int = 0


@dataclass
class Fault:
    """A failing cell group at one place in an array."""
    bits: int
    stuck: bool


class Memory:
    """Memory controller: line address to two beats, with lines that fail."""

    def __init__(self):
        self.lines = {}
        self.failing = {}

    def read(self, address):
        beats = self.lines.get(address, (0, 0))
        return list(beats), list(self.failing.get(address, (False, False)))

    def write(self, address, beats, errors=(False, False)):
        self.lines[address] = tuple(beats)
        if any(errors):
            self.failing[address] = tuple(errors)
        else:
            self.failing.pop(address, None)


class LlcBank:
    def __init__(self, bank_id=0, spare_lines=32, memory=None):
        assert 16 <= spare_lines <= 32
        self.bank_id = bank_id
        self.spare_lines = spare_lines
        self.memory = memory if memory is not None else Memory()
        self.reset()

    # Reset

    def reset(self):
        self.lines = [[Line() for _ in range(WAYS)] for _ in range(SETS)]
        self.tree = [0] * SETS
        self.retired = [[False] * WAYS for _ in range(SETS)]
        self.disabled = [False] * WAYS
        self.tag_loss = [False] * SETS
        self.spares = [None] * self.spare_lines
        self.spare_bad = [False] * self.spare_lines
        self.table = {}
        self.data_faults = {}
        self.tag_faults = {}
        self.spare_faults = {}
        self.fill_requests = []
        self.writebacks = []
        self.ctrl = 1
        self.scrub_interval = 0x100
        self.err_threshold = 3
        self.irq_status = 0
        self.irq_enable = 0
        self.log_info = 0
        self.ce_count = 0
        self.ue_count = 0
        self.fmap_sel = 0

    # Requests

    def request(self, op, address, req_id, data=(0, 0)):
        """Perform one request and return its response."""
        set_index, select, tag = decode(address)
        read = op in (READ_SHARED, READ_UNIQUE)
        if select != self.bank_id:
            self.irq_status |= IRQ_MISROUTE
            count = 2 if read else 1
            return Response(req_id, [Beat(0, True, n == count - 1) for n in range(count)])

        self._check_tags(set_index, missing=self._lookup(set_index, tag) is None)
        where = self._lookup(set_index, tag)
        if op == READ_SHARED or op == READ_UNIQUE:
            return self._read(op, set_index, tag, req_id, where)
        if op == WRITE_LINE:
            return self._write(set_index, tag, req_id, list(data), where)
        return self._flush(set_index, tag, req_id, where)

    def _read(self, op, set_index, tag, req_id, where):
        if where is not None:
            line = self._line_at(set_index, where)
            errors = self._read_errors(set_index, where, line)
            if op == READ_UNIQUE and line.state == SHARED:
                line.state = EXCLUSIVE
            if where[0] == "way":
                self._touch(set_index, where[1])
            return self._line_response(req_id, line.beats, errors)

        if self.tag_loss[set_index]:
            return Response(req_id, [Beat(0, True, False), Beat(0, True, True)])

        address = line_address(tag, self.bank_id, set_index)
        way = self._victim(set_index)
        if way is not None:
            self._evict(set_index, way)
        self.fill_requests.append(address)
        beats, errors = self.memory.read(address)
        for error in errors:
            if error:
                self._log(LOG_FILL_ERR, set_index, way if way is not None else 0)
                self.ue_count += 1
                self.irq_status |= IRQ_UE
        if way is not None:
            self.lines[set_index][way] = Line(SHARED if op == READ_SHARED else EXCLUSIVE, tag,
                                              list(beats), list(errors))
            self._clear_faults(set_index, way)
            self._touch(set_index, way)
        return self._line_response(req_id, beats, errors)

    def _write(self, set_index, tag, req_id, beats, where):
        if where is None:
            way = self._victim(set_index)
            if way is None:
                self.writebacks.append(Writeback(line_address(tag, self.bank_id, set_index),
                                                 beats, [False, False]))
                return Response(req_id, [Beat(0, False, True)])
            self._evict(set_index, way)
            where = ("way", way)
        if where[0] == "way":
            self.lines[set_index][where[1]] = Line(MODIFIED, tag, beats, [False, False])
            self._clear_faults(set_index, where[1])
            self._touch(set_index, where[1])
        else:
            entry = self.spares[where[1]]
            entry.state = MODIFIED
            entry.beats = beats
            entry.poison = [False, False]
            self._clear_spare_faults(where[1], (0, 1))
        return Response(req_id, [Beat(0, False, True)])

    def _flush(self, set_index, tag, req_id, where):
        if where is not None and where[0] == "way":
            self._evict(set_index, where[1])
        elif where is not None:
            self._evict_spare(where[1])
        return Response(req_id, [Beat(0, False, True)])

    def _line_response(self, req_id, beats, errors):
        # The data of a beat with rsp_err is not defined, so it is left out
        return Response(req_id, [Beat(None if errors[n] else beats[n], errors[n], n == 1)
                                 for n in range(2)])

    # Lookup and replacement

    def _lookup(self, set_index, tag):
        for way, line in enumerate(self.lines[set_index]):
            if (line.state != INVALID and line.tag == tag and not self.retired[set_index][way]
                    and not self.disabled[way] and not self._tag_uncorrectable(set_index, way)):
                return ("way", way)
        for entry, spare in enumerate(self.spares):
            if spare is not None and spare.set == set_index and spare.tag == tag:
                return ("spare", entry)
        return None

    def _line_at(self, set_index, where):
        if where[0] == "way":
            return self.lines[set_index][where[1]]
        return self.spares[where[1]]

    def allocatable(self, set_index):
        return [not self.retired[set_index][way] and not self.disabled[way] for way in range(WAYS)]

    def _victim(self, set_index):
        allowed = self.allocatable(set_index)
        for way in range(WAYS):
            if allowed[way] and self.lines[set_index][way].state == INVALID:
                return way
        if not any(allowed):
            return None
        bits = self.tree[set_index]

        # walk the tree, turning away from a half with no way to allocate
        half = 1 if any(allowed[4:8]) and ((bits >> 0) & 1 or not any(allowed[0:4])) else 0
        base = 4 * half
        quarter = 1 if any(allowed[base + 2:base + 4]) and (
            (bits >> (1 + half)) & 1 or not any(allowed[base:base + 2])) else 0
        base += 2 * quarter
        node = 3 + 2 * half + quarter
        odd = 1 if allowed[base + 1] and ((bits >> node) & 1 or not allowed[base]) else 0
        return base + odd

    def _touch(self, set_index, way):
        bits = self.tree[set_index]
        half, quarter, odd = (way >> 2) & 1, (way >> 1) & 1, way & 1
        for node, value in ((0, not half), (1 + half, not quarter), (3 + 2 * half + quarter, not odd)):
            bits = (bits & ~(1 << node)) | (int(value) << node)
        self.tree[set_index] = bits

    def _evict(self, set_index, way):
        line = self.lines[set_index][way]
        if line.state == MODIFIED:
            errors = self._read_errors(set_index, ("way", way), line, count=False)
            self.writebacks.append(Writeback(line_address(line.tag, self.bank_id, set_index),
                                             list(line.beats), errors))
        self.lines[set_index][way] = Line()

    def _evict_spare(self, entry):
        spare = self.spares[entry]
        if spare.state == MODIFIED:
            errors = [spare.poison[beat] or self._spare_uncorrectable(entry, beat) for beat in range(2)]
            self.writebacks.append(Writeback(line_address(spare.tag, self.bank_id, spare.set),
                                             list(spare.beats), errors))
        self.spares[entry] = None

    # Errors

    def inject_data_fault(self, set_index, way, beat, bits=1, stuck=True):
        """Fail bits in one data word of (set, way, beat)."""
        self.data_faults[(set_index, way, beat)] = Fault(bits, stuck)

    def inject_tag_fault(self, set_index, way, bits=1, stuck=True):
        self.tag_faults[(set_index, way)] = Fault(bits, stuck)

    def inject_spare_fault(self, entry, beat, half=0, bits=1, stuck=False):
        """Flip bits in one 128-bit half of a spare row; flips add up until rewritten."""
        fault = self.spare_faults.get((entry, beat, half))
        if fault is None:
            self.spare_faults[(entry, beat, half)] = Fault(bits, stuck)
        else:
            fault.bits += bits
            fault.stuck = fault.stuck or stuck

    def _spare_uncorrectable(self, entry, beat):
        return any(self.spare_faults.get((entry, beat, half)) is not None
                   and self.spare_faults[(entry, beat, half)].bits >= 2 for half in range(2))

    def _spare_corrected(self, entry, beat):
        return any(self.spare_faults.get((entry, beat, half)) is not None
                   and self.spare_faults[(entry, beat, half)].bits == 1 for half in range(2))

    def _clear_spare_faults(self, entry, beats):
        for beat in beats:
            for half in range(2):
                fault = self.spare_faults.get((entry, beat, half))
                if fault is not None and not fault.stuck:
                    del self.spare_faults[(entry, beat, half)]

    def _clear_faults(self, set_index, way):
        for beat in range(2):
            fault = self.data_faults.get((set_index, way, beat))
            if fault is not None and not fault.stuck:
                del self.data_faults[(set_index, way, beat)]

    def _tag_uncorrectable(self, set_index, way):
        fault = self.tag_faults.get((set_index, way))
        return fault is not None and fault.bits >= 2

    def _check_tags(self, set_index, missing):
        """Apply the tag read of a lookup: tag loss and corrected tags."""
        for way in range(WAYS):
            fault = self.tag_faults.get((set_index, way))
            if fault is None or self.retired[set_index][way] or self.disabled[way]:
                continue
            if fault.bits >= 2:
                self.tag_loss[set_index] = True
                self.retired[set_index][way] = True
                self.lines[set_index][way] = Line()
                self.irq_status |= IRQ_TAGLOSS | IRQ_UE
                self.ue_count += 1
                self._log(LOG_VICTIM_TAG_UE if missing else LOG_TAG_UE, set_index, way)
            else:
                self.irq_status |= IRQ_CE
                self.ce_count += 1
                self._log(LOG_TAG_CE, set_index, way)

    def _read_errors(self, set_index, where, line, count=True):
        """Errors seen by one read of a line; counts corrections for a way."""
        errors = list(line.poison)
        corrected = False
        if where[0] == "way":
            way = where[1]
            for beat in range(2):
                fault = self.data_faults.get((set_index, way, beat))
                if fault is None:
                    continue
                if fault.bits >= 2:
                    errors[beat] = True
                else:
                    corrected = True
                    if not fault.stuck:
                        del self.data_faults[(set_index, way, beat)]
        else:
            # Corrected in line only: a read never rewrites a spare entry
            for beat in range(2):
                errors[beat] = errors[beat] or self._spare_uncorrectable(where[1], beat)
                corrected = corrected or self._spare_corrected(where[1], beat)
        for beat in range(2):
            if errors[beat]:
                self.ue_count += 1
                self.irq_status |= IRQ_UE
                if where[0] == "way":
                    self._log(LOG_DATA_UE, set_index, where[1])
                else:
                    self._log(LOG_SPARE_UE, set_index, 0, where[1])
        if corrected:
            self.ce_count += 1
            self.irq_status |= IRQ_CE
            if where[0] == "way":
                self._log(LOG_DATA_CE, set_index, where[1])
                if count:
                    self._count(set_index, where[1])
            else:
                self._log(LOG_SPARE_CE, set_index, 0, where[1])
        return errors

    def _add_count(self, key):
        """Add one to a table entry; true when the count passes the threshold."""
        if key not in self.table:
            if len(self.table) >= TABLE_ENTRIES:
                return False
            self.table[key] = 0
        self.table[key] = min(self.table[key] + 1, COUNT_LIMIT)
        return self.table[key] > self.err_threshold

    def _count(self, set_index, way):
        if self.retired[set_index][way]:
            return
        if self._add_count((set_index, way)):
            self._migrate(set_index, way)

    def _migrate(self, set_index, way):
        line = self.lines[set_index][way]
        errors = [line.poison[beat] or (
            self.data_faults.get((set_index, way, beat)) is not None
            and self.data_faults[(set_index, way, beat)].bits >= 2) for beat in range(2)]
        if any(errors):
            del self.table[(set_index, way)]
            return
        free = [entry for entry in range(self.spare_lines)
                if self.spares[entry] is None and not self.spare_bad[entry]]
        if not free:
            self._evict(set_index, way)
            self.retired[set_index][way] = True
            self.irq_status |= IRQ_SPARE_EMPTY
            del self.table[(set_index, way)]
            return
        entry = free[0]
        self.spares[entry] = SpareLine(line.state, line.tag, list(line.beats), [False, False], set_index)
        self._clear_spare_faults(entry, (0, 1))
        self.retired[set_index][way] = True
        self.lines[set_index][way] = Line()
        del self.table[(set_index, way)]
        self.irq_status |= IRQ_MIGRATED

    def _log(self, kind, set_index, way, entry=0):
        self.log_info = kind | (set_index << 4) | (way << 11) | (entry << 14)

    # Patrol

    def scrub(self, set_index, way):
        """One patrol visit of a line."""
        line = self.lines[set_index][way]
        if line.state == INVALID or self.retired[set_index][way] or self.disabled[way]:
            return
        self._read_errors(set_index, ("way", way), line)

    def scrub_spare(self, entry):
        """One patrol visit of a spare entry."""
        spare = self.spares[entry]
        if spare is None:
            return
        uncorrectable = [self._spare_uncorrectable(entry, beat) for beat in range(2)]
        corrected = [self._spare_corrected(entry, beat) for beat in range(2)]
        if any(corrected):
            self.ce_count += 1
            self.irq_status |= IRQ_CE
            self._log(LOG_SPARE_CE, spare.set, 0, entry)
        if any(uncorrectable):
            self.ue_count += 1
            self.irq_status |= IRQ_UE
            self._log(LOG_SPARE_UE, spare.set, 0, entry)
        if not any(corrected):
            return

        # Rewrite only rows without an uncorrectable half
        self._clear_spare_faults(entry, [beat for beat in range(2) if corrected[beat] and not uncorrectable[beat]])
        key = ("spare", entry)
        if self._add_count(key):
            del self.table[key]
            self.fmap_command(FMAP_SPARE_BAD, entry=entry)

    def patrol_pass(self):
        """Visit every line in {set, way} order, then every spare entry."""
        for set_index in range(SETS):
            for way in range(WAYS):
                self.scrub(set_index, way)
        for entry in range(self.spare_lines):
            self.scrub_spare(entry)

    # Fault-map commands

    def fmap_command(self, op, set_index=0, way=0, entry=0):
        if op == FMAP_RETIRE_LINE:
            self._evict(set_index, way)
            self.retired[set_index][way] = True
        elif op == FMAP_DISABLE_WAY:
            for index in range(SETS):
                self._evict(index, way)
            self.disabled[way] = True
        elif op == FMAP_SPARE_BAD and entry < self.spare_lines:
            if self.spares[entry] is not None:
                self._evict_spare(entry)
            self.spare_bad[entry] = True
        elif op == FMAP_RESTORE_LINE:
            self.retired[set_index][way] = False
        elif op == FMAP_ENABLE_WAY:
            self.disabled[way] = False
        elif op == FMAP_SPARE_GOOD and entry < self.spare_lines:
            self.spare_bad[entry] = False

    # APB

    @property
    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    def spare_used(self):
        return sum(spare is not None for spare in self.spares)

    def apb_read(self, offset):
        """Return (data, pslverr)."""
        set_index = self.fmap_sel
        values = {
            REG_ID: ID_VALUE,
            REG_CTRL: self.ctrl,
            REG_STATUS: 1 | (self.spare_used() << 8),
            REG_SCRUB_INTERVAL: self.scrub_interval or 1,
            REG_ERR_THRESHOLD: self.err_threshold,
            REG_IRQ_STATUS: self.irq_status,
            REG_IRQ_ENABLE: self.irq_enable,
            REG_LOG_INFO: self.log_info,
            REG_LOG_COUNT: min(self.ce_count, 0xFFFF) | (min(self.ue_count, 0xFFFF) << 16),
            REG_FMAP_CMD: 0,
            REG_FMAP_SEL: self.fmap_sel,
            REG_FMAP_LINES: (sum(int(bit) << way for way, bit in enumerate(self.retired[set_index]))
                             | sum(int(bit) << (8 + way) for way, bit in enumerate(self.disabled))
                             | (int(self.tag_loss[set_index]) << 16)),
            REG_FMAP_SPARE: sum(int(bit) << entry for entry, bit in enumerate(self.spare_bad)),
            REG_SPARE_VALID: sum(int(spare is not None) << entry for entry, spare in enumerate(self.spares)),
            REG_LOSS_CLEAR: 0,
        }
        offset &= ~3
        if offset not in values:
            return 0, True
        return values[offset], False

    def apb_write(self, offset, value):
        """Return pslverr."""
        offset &= ~3
        if offset == REG_CTRL:
            self.ctrl = value & 1
        elif offset == REG_SCRUB_INTERVAL:
            self.scrub_interval = value & 0xFFFF
        elif offset == REG_ERR_THRESHOLD:
            self.err_threshold = value & 0xF
        elif offset == REG_IRQ_STATUS:
            self.irq_status &= ~value
        elif offset == REG_IRQ_ENABLE:
            self.irq_enable = value & 0x7F
        elif offset == REG_LOG_COUNT:
            self.ce_count = 0
            self.ue_count = 0
        elif offset == REG_FMAP_CMD:
            self.fmap_command(value & 7, (value >> 3) & 0x7F, (value >> 10) & 7, (value >> 13) & 0x1F)
        elif offset == REG_FMAP_SEL:
            self.fmap_sel = value & 0x7F
        elif offset == REG_LOSS_CLEAR:
            if value >> 31:
                self.tag_loss = [False] * SETS
            else:
                self.tag_loss[value & 0x7F] = False
        elif offset not in (REG_ID, REG_STATUS, REG_LOG_INFO, REG_FMAP_LINES, REG_FMAP_SPARE,
                            REG_SPARE_VALID):
            return True
        return False
