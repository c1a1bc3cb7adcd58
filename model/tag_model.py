#!/usr/bin/env python3
"""Tag cache and verify reference model."""

from dataclasses import dataclass, field

MAC_MASK = (1 << 56) - 1
SETS = 128
WAYS = 2
SLOTS = 8


@dataclass
class Outcome:
    poison: bool
    reason: str
    expected: int | None = None


@dataclass
class CacheLine:
    tline: int
    slots: list
    dirty: bool = False
    uerr: bool = False


@dataclass
class Slice:
    tag_base: int = 7
    memory: dict = field(default_factory=dict)
    uerr_lines: set = field(default_factory=set)
    sets: dict = field(default_factory=dict)
    writebacks: int = 0
    fetches: int = 0

    def tag_line(self, addr):
        return ((self.tag_base & 7) << 28) | ((addr >> 3) & ((1 << 28) - 1))

    def refused(self, addr, policy):
        return not policy.get("valid", False) or ((addr >> 28) & 7) == self.tag_base

    def memory_line(self, tline):
        return self.memory.setdefault(tline, [0] * SLOTS)

    def lookup(self, tline):
        ways = self.sets.setdefault(tline & (SETS - 1), [])
        for line in ways:
            if line.tline == tline:
                ways.remove(line)
                ways.append(line)
                return line

        # evict the least recently used way of a full set
        if len(ways) == WAYS:
            victim = ways.pop(0)
            if victim.dirty:
                self.memory[victim.tline] = list(victim.slots)
                self.writebacks += 1

        self.fetches += 1
        line = CacheLine(tline, list(self.memory_line(tline)), uerr=tline in self.uerr_lines)
        ways.append(line)
        return line

    def flush(self):
        for ways in self.sets.values():
            for line in ways:
                if line.dirty:
                    self.memory[line.tline] = list(line.slots)
                    self.writebacks += 1
                    line.dirty = False

    def reset(self):
        self.sets.clear()


class TagModel:
    """Requests in acceptance order, one slice per subchannel."""

    def __init__(self, tag_base=7):
        self.slices = [Slice(tag_base=tag_base) for _ in range(4)]
        self.policy = {}

    def set_policy(self, keyid, valid=True, integrity=True):
        self.policy[keyid] = {"valid": valid, "integrity": integrity}

    def set_tag_base(self, tag_base):
        for part in self.slices:
            part.tag_base = tag_base & 7

    def mark_uncorrectable(self, sub, tline):
        self.slices[sub].uerr_lines.add(tline)

    def write(self, sub, keyid, addr, mac):
        part = self.slices[sub]
        policy = self.policy.get(keyid, {})
        if part.refused(addr, policy):
            return Outcome(False, "refused")
        if not policy.get("integrity", False):
            return Outcome(False, "unchecked")

        line = part.lookup(part.tag_line(addr))
        line.slots[addr & 7] = (keyid << 56) | (mac & MAC_MASK)
        line.dirty = True
        return Outcome(False, "stored")

    def read(self, sub, keyid, addr, mac):
        part = self.slices[sub]
        policy = self.policy.get(keyid, {})
        if part.refused(addr, policy):
            return Outcome(True, "refused")
        if not policy.get("integrity", False):
            return Outcome(False, "unchecked")

        line = part.lookup(part.tag_line(addr))
        slot = line.slots[addr & 7]
        if line.uerr:
            return Outcome(True, "uncorrectable", slot)
        if (slot >> 56) != keyid or (slot & MAC_MASK) != (mac & MAC_MASK):
            return Outcome(True, "check", slot)
        return Outcome(False, "pass", slot)

    def flush(self):
        for part in self.slices:
            part.flush()

    def core_reset(self):
        for part in self.slices:
            part.reset()
        self.policy.clear()
        self.set_tag_base(7)

    def memory_slot(self, sub, addr):
        part = self.slices[sub]
        return part.memory_line(part.tag_line(addr))[addr & 7]


def self_test():
    checks = []

    def expect(name, condition):
        checks.append((name, condition))
        print(f"[tag_model] {name}: {'ok' if condition else 'FAIL'}")

    # write then read of one slot
    model = TagModel()
    model.set_policy(5)
    model.write(0, 5, 0x100, 0xABC)
    expect("read after write passes", not model.read(0, 5, 0x100, 0xABC).poison)
    expect("wrong MAC poisons", model.read(0, 5, 0x100, 0xABD).reason == "check")

    # a read takes no later write
    model = TagModel()
    model.set_policy(5)
    first = model.read(0, 5, 0x200, 0)
    model.write(0, 5, 0x200, 0x77)
    expect("read before write sees the old slot", first.expected == 0)

    # two writes of one slot keep request order
    model.write(0, 5, 0x200, 0x78)
    expect("later write wins", model.read(0, 5, 0x200, 0x78).expected == (5 << 56) | 0x78)

    # KeyID is part of the slot
    model.set_policy(6)
    expect("other KeyID poisons", model.read(0, 6, 0x200, 0x78).reason == "check")

    # refusals
    expect("tag region read refused", model.read(0, 5, 7 << 28, 0).reason == "refused")
    expect("invalid KeyID refused", model.read(0, 9, 0x10, 0).reason == "refused")
    model.set_policy(8, integrity=False)
    expect("integrity off is unchecked", not model.read(0, 8, 0x10, 1).poison)

    # three lines in one set push a dirty line out
    model = TagModel()
    model.set_policy(1)
    lines = [0x000, 0x400, 0x800]
    model.write(1, 1, lines[0], 0x11)
    model.read(1, 1, lines[1], 0)
    model.read(1, 1, lines[2], 0)
    expect("evicted line written back", model.memory_slot(1, lines[0]) == (1 << 56) | 0x11)
    expect("refetched line passes", not model.read(1, 1, lines[0], 0x11).poison)

    # flush, then reset keeps memory
    model.write(1, 1, lines[1] + 3, 0x22)
    model.flush()
    expect("flush writes dirty lines", model.memory_slot(1, lines[1] + 3) == (1 << 56) | 0x22)
    model.core_reset()
    model.set_policy(1)
    expect("tags survive flush and reset", not model.read(1, 1, lines[1] + 3, 0x22).poison)

    # reset without flush loses the cached write
    model.write(1, 1, 0x1000, 0x33)
    model.core_reset()
    model.set_policy(1)
    expect("reset drops unflushed tags", model.read(1, 1, 0x1000, 0x33).reason == "check")

    # uncorrectable tag line poisons its eight lines while resident
    model = TagModel()
    model.set_policy(0)
    model.mark_uncorrectable(2, model.slices[2].tag_line(0x40))
    expect("uncorrectable line poisons", model.read(2, 0, 0x41, 0).reason == "uncorrectable")
    expect("other tag line passes", not model.read(2, 0, 0x48, 0).poison)

    failed = [name for name, ok in checks if not ok]
    if failed:
        print(f"[tag_model] FAIL {len(failed)} of {len(checks)}")
        return 1
    print(f"[tag_model] PASS {len(checks)} checks")
    return 0


if __name__ == "__main__":
    raise SystemExit(self_test())
