"""Reference model of the fmon_top registers, counters, snapshot records, sweep generator and epoch."""

import math
import sys

SLICES = 8
EVENTS = ("packet", "in_order", "syn", "evict", "closed", "behind", "ahead", "untracked", "not_tcp", "gap",
          "no_credit", "bad_checksum", "expired")
COUNTER_BITS = 40
TIMESTAMP_BITS = 64
SETS = 128
MIN_INTERVAL = 4
MAX_SHIFT = 56
ACCESS_BOUND = 16

ID = 0x000
CONTROL = 0x004
AGE_TIMEOUT = 0x008
SWEEP_INTERVAL = 0x00C
EPOCH_SHIFT = 0x010
STATUS = 0x014
TIMESTAMP_LO = 0x018
TIMESTAMP_HI = 0x01C
COUNTERS = 0x100

ID_VALUE = 0x464D4F4E

# offset: (name, reset value, writable bits)
REGISTERS = {
    ID: ("ID", ID_VALUE, 0),
    CONTROL: ("CONTROL", 0, 0xFFFF),
    AGE_TIMEOUT: ("AGE_TIMEOUT", 64, 0x7F),
    SWEEP_INTERVAL: ("SWEEP_INTERVAL", 64, 0xFFFF),
    EPOCH_SHIFT: ("EPOCH_SHIFT", 16, 0x3F),
}

OKAY = "okay"
ERROR = "error"


def counter_address(slice_index, event, high=False):
    return COUNTERS + 0x80 * slice_index + 8 * event + (4 if high else 0)


def decode(address):
    """What a word address names: ("register", offset), ("counter", slice, event, high), ("timestamp", high),
    ("status",) or ("unmapped",)."""
    address &= 0xFFC
    if address in REGISTERS:
        return ("register", address)
    if address == STATUS:
        return ("status",)
    if address in (TIMESTAMP_LO, TIMESTAMP_HI):
        return ("timestamp", address == TIMESTAMP_HI)
    if COUNTERS <= address < COUNTERS + 0x80 * SLICES:
        slice_index, rest = divmod(address - COUNTERS, 0x80)
        event, word = divmod(rest, 8)
        if event < len(EVENTS):
            return ("counter", slice_index, event, word == 4)
    return ("unmapped",)


def interval_cycles(interval):
    return max(interval, MIN_INTERVAL)


def effective_shift(shift):
    return min(shift, MAX_SHIFT)


def epoch(timestamp, shift):
    return (timestamp >> effective_shift(shift)) & 0xFF


def round_epochs(interval, shift):
    return SETS * interval_cycles(interval) / 2 ** effective_shift(shift)


def rule_holds(timeout, interval, shift):
    """The register rule for software: timeout + ceil(round in epochs) + 1 <= 127."""
    return timeout + math.ceil(round_epochs(interval, shift)) + 1 <= 127


def expired(age, epoch_now, timeout):
    """Whether a sweep frees a way of this age: age at or before (epoch - timeout) mod 256."""
    expire = (epoch_now - timeout) % 256
    return (expire - age) % 256 < 128


def strictly_before(a, b):
    return (a - b) % 256 >= 128


class SweepGenerator:
    """One pulse every max(SWEEP_INTERVAL, 4) cycles from the end of a core reset, sets 0 to 127 in turn.
    The phase of the first pulse after the reset is not fixed by the interface; ``phase`` sets it here."""

    def __init__(self, interval=64, phase=0):
        self.interval = interval
        self.phase = phase

    def pulses(self, first, last):
        period = interval_cycles(self.interval)
        cycle = first + self.phase
        index = 0
        while cycle <= last:
            yield cycle, index % SETS
            cycle += period
            index += 1

    def visit_bound(self):
        """Cycles between two visits of one set."""
        return SETS * interval_cycles(self.interval)


class Counters:
    def __init__(self):
        self.values = [[0] * len(EVENTS) for _ in range(SLICES)]

    def reset(self):
        for row in self.values:
            row[:] = [0] * len(EVENTS)

    def add(self, slice_index, event, amount=1):
        row = self.values[slice_index]
        row[event] = (row[event] + amount) % (1 << COUNTER_BITS)


class Top:
    """Registers as the fabric holds them, and the snapshot records.

    ``access`` returns (response, data, snapshot) where snapshot is True when the access takes a fresh
    snapshot (and so has wait states). The core side is given as counter values and a timestamp."""

    def __init__(self):
        self.counters = Counters()
        self.timestamp = 0
        self.core_in_reset = False
        self.fabric_reset()

    def fabric_reset(self):
        self.registers = {offset: reset for offset, (_, reset, _) in REGISTERS.items()}
        self.counter_record = None
        self.timestamp_record = None
        self.pending_configuration = False

    def core_reset(self, asserted):
        self.core_in_reset = asserted
        if asserted:
            self.counters.reset()
            self.timestamp = 0
            self.counter_record = None
            self.timestamp_record = None
        else:
            self.pending_configuration = True

    def configuration(self):
        control = self.registers[CONTROL]
        return {
            "enable": [(control >> k) & 1 for k in range(SLICES)],
            "client_enable": [(control >> (8 + k)) & 1 for k in range(SLICES)],
            "age_timeout": self.registers[AGE_TIMEOUT],
            "sweep_interval": interval_cycles(self.registers[SWEEP_INTERVAL]),
            "epoch_shift": effective_shift(self.registers[EPOCH_SHIFT]),
        }

    def access(self, address, write=False, data=0, size=2):
        if size != 2:
            return ERROR, 0, False
        kind = decode(address)
        if write:
            if kind[0] == "register":
                offset = kind[1]
                mask = REGISTERS[offset][2]
                if mask:
                    self.registers[offset] = data & mask
                    self.pending_configuration = True
            return OKAY, 0, False
        if kind[0] == "register":
            return OKAY, self.registers[kind[1]], False
        if kind[0] == "status":
            return OKAY, int(self.core_in_reset) | int(self.pending_configuration) << 1, False
        if kind[0] == "unmapped":
            return OKAY, 0, False
        if kind[0] == "timestamp":
            high = kind[1]
            if high and self.timestamp_record is not None:
                return OKAY, self.timestamp_record >> 32, False
            if self.core_in_reset:
                return ERROR, 0, True
            self.timestamp_record = self.timestamp % (1 << TIMESTAMP_BITS)
            return OKAY, (self.timestamp_record >> 32) if high else self.timestamp_record & 0xFFFFFFFF, True
        _, slice_index, event, high = kind
        if high and self.counter_record is not None and self.counter_record[0] == (slice_index, event):
            return OKAY, self.counter_record[1] >> 32, False
        if self.core_in_reset:
            return ERROR, 0, True
        value = self.counters.values[slice_index][event]
        self.counter_record = ((slice_index, event), value)
        return OKAY, (value >> 32) if high else value & 0xFFFFFFFF, True

    def transfer_done(self):
        self.pending_configuration = False


def self_check():
    failures = []
    checks = []

    def expect(condition, text):
        checks.append(text)
        if not condition:
            failures.append(text)

    expect(rule_holds(64, 64, 16), "reset values break the register rule")
    expect(rule_holds(122, 4, 7) and not rule_holds(123, 4, 7), "shift 7, interval 4: timeout 122 is the limit")
    expect(rule_holds(62, 4, 3) and not rule_holds(63, 4, 3), "shift 3, interval 4: timeout 62 is the limit")
    expect(not rule_holds(0, 4, 0), "shift 0 allows no timeout")
    expect(round_epochs(64, 16) == 0.125, "a round at the reset values is 0.125 epoch")
    expect(round_epochs(2, 3) == round_epochs(4, 3), "an interval below 4 acts as 4")
    expect(epoch(0x12345678_9ABCDEF0, 63) == epoch(0x12345678_9ABCDEF0, 56), "a shift above 56 acts as 56")
    expect(expired(10, 20, 10) and not expired(11, 20, 10), "a way expires at epoch - timeout")
    expect(expired(250, 4, 10), "expiry wraps in serial-number arithmetic")
    expect(strictly_before(255, 0) and not strictly_before(0, 255), "age order wraps")
    expect(decode(0x168) == ("unmapped",) and decode(0x164) == ("counter", 0, 12, True), "counter window")
    expect(decode(0x4E4) == ("counter", 7, 12, True) and decode(0x4E8) == ("unmapped",), "last counter")
    expect(decode(0x00B) == ("register", AGE_TIMEOUT), "address bits 1 and 0 are ignored")

    top = Top()
    top.counters.add(2, 0, (1 << 32) - 1)
    response, low, fresh = top.access(counter_address(2, 0))
    top.counters.add(2, 0, 5)
    _, high, again = top.access(counter_address(2, 0, True))
    expect(fresh and not again and (high << 32 | low) == (1 << 32) - 1, "the high word comes from the snapshot")
    top.access(TIMESTAMP_LO)
    _, _, again = top.access(counter_address(2, 0, True))
    expect(not again, "a timestamp snapshot keeps the counter record")
    _, _, again = top.access(counter_address(3, 0, True))
    expect(again, "the high word of another counter takes a fresh snapshot")
    top.core_reset(True)
    response, _, _ = top.access(counter_address(1, 1))
    expect(response == ERROR, "a counter read during a core reset gets ERROR")
    response, value, _ = top.access(CONTROL)
    expect(response == OKAY, "registers are served during a core reset")
    expect(top.access(ID, size=1)[0] == ERROR and top.access(0x800, size=0)[0] == ERROR, "sizes are checked first")
    top.core_reset(False)
    top.access(CONTROL, write=True, data=0xFFFF_FFFF)
    expect(top.access(CONTROL)[1] == 0xFFFF, "CONTROL keeps bits 15 to 0")
    top.access(ID, write=True, data=0)
    expect(top.access(ID)[1] == ID_VALUE, "ID ignores writes")
    top.fabric_reset()
    expect(top.access(CONTROL)[1] == 0 and top.counter_record is None, "a fabric reset restores the registers")

    sweeps = list(SweepGenerator(interval=2).pulses(0, 4 * 129))
    expect(all(b[0] - a[0] == 4 for a, b in zip(sweeps, sweeps[1:])), "pulses are at least 4 cycles apart")
    expect([index for _, index in sweeps[126:130]] == [126, 127, 0, 1], "sweep_set wraps after 127")

    for text in failures:
        print(f"failed: {text}")
    print(f"{len(checks) - len(failures)} passed, {len(failures)} failed")
    return not failures


if __name__ == "__main__":
    sys.exit(0 if self_check() else 1)
