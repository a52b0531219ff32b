#!/usr/bin/env python3
import argparse
import pathlib
import random
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
CASES = ROOT / "tests" / "cases" / "lane"
RTL = ["fh_pkg.sv", "lane_pkg.sv", "number_conv.sv", "lane_scanner.sv", "lane_tokenizer.sv",
       "lane_key_match.sv", "lane_structure.sv", "lane_fields.sv", "lane_symbol.sv", "lane_output.sv", "parse_lane.sv",
       "key_table.sv"]

ROLES = {"unused": 0, "symbol": 1, "type": 2, "bids": 3, "asks": 4, "price": 5, "quantity": 6,
         "container": 7, "snapshot": 8, "update": 9, "ignore": 10}
STATUS = {"ok": 0, "json": 1, "bad_level": 2, "symbol_twice": 3, "abandoned": 4, "gap": 5,
          "buffer_full": 6, "other_type": 7, "long_symbol": 8}
NUMBER_FAULT = {"finer": 10, "range": 11, "exponent": 12, "sign": 13, "empty": 14, "malformed": 15}

LI_MSG_START, LI_FRAME_START, LI_SEQ_HI, LI_SEQ_LO = 4, 5, 6, 7
LI_FRAME_END, LI_FRAME_DROP, LI_ABANDON, LI_GAP = 8, 9, 10, 11
IT_BID, IT_ASK, IT_END = 0, 1, 8


def crc16(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else crc << 1
            crc &= 0xFFFF
    return crc


class KeyTable:
    """The table writer's placement: slot h = CRC-16 bits 8:0, then h + 1 modulo 512."""
    SLOTS = 512

    def __init__(self):
        self.slots = {}
        self.placed = {}

    def write(self, index, role, text):
        old = self.placed.pop(index, None)
        if old is not None:
            del self.slots[old]
        if not 1 <= len(text) <= 16:
            return len(text) != 0
        first = crc16(text) % self.SLOTS
        for slot in (first, (first + 1) % self.SLOTS):
            if slot not in self.slots:
                self.slots[slot] = (text, role)
                self.placed[index] = slot
                return False
        return True


def expand(text):
    """{repeat N TEXT} gives N copies of TEXT joined by commas, # numbered from 1."""
    def one(match):
        count, body = int(match.group(1)), match.group(2)
        return ",".join(body.replace("#", str(i + 1)) for i in range(count))
    return re.sub(r"\{repeat (\d+) ([^}]*)\}", one, text)


def number(spec):
    """M/f for an accepted number, or a reject name; the mask covers the bits that count."""
    if spec in NUMBER_FAULT:
        return NUMBER_FAULT[spec] << 32, 0xF << 32
    mantissa, digits = spec.split("/")
    return (int(digits) << 32) | int(mantissa), (1 << 36) - 1


class Case:
    def __init__(self, name):
        self.name = name
        self.text = None
        self.frames = []
        self.drops = {}
        self.abandon = None
        self.gap = False
        self.items = []
        self.end = None
        self.head = None
        self.hold = 0
        self.reset_after = None
        self.key_writes = []
        self.positions = None


def load_cases(path):
    setup, cases, case = [], [], None
    for number_, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        word, _, rest = line.partition(" ")
        if word == "case":
            case = Case(rest)
            cases.append(case)
            continue
        target = case.key_writes if case else setup
        if word in ("key", "key_now"):
            # A dash stands for an empty name, which clears the entry.
            index, role, text = rest.split(" ", 2)
            target.append((word, int(index), ROLES[role], b"" if text == "-" else text.encode()))
        elif word == "positions":
            price, qty = rest.split()
            if case:
                case.positions = (int(price), int(qty))
            else:
                setup.append(("positions", int(price), int(qty)))
        elif case is None:
            raise SystemExit(f"{path}:{number_}: {word} before the first case")
        elif word == "message":
            # A bar marks a frame boundary.
            text = expand(rest).encode()
            pieces = text.split(b"|")
            case.text = b"".join(pieces)
            case.frames = []
            for piece in pieces[:-1]:
                case.frames.append((case.frames[-1] if case.frames else 0) + len(piece))
        elif word == "split":
            size = int(rest)
            case.frames = list(range(size, len(case.text), size))
        elif word == "drop":
            frame, cut = rest.split()
            case.drops[int(frame)] = int(cut)
        elif word == "abandon":
            cause, sent = rest.split()
            case.abandon = (int(cause), int(sent))
        elif word == "gap":
            case.gap = True
        elif word == "reset":
            case.reset_after = int(rest)
        elif word == "hold":
            case.hold = int(rest)
        elif word == "item":
            side, price, qty = rest.split()
            case.items.append((side, number(price), number(qty)))
        elif word == "items":
            count, side, price, qty = rest.split()
            for i in range(int(count)):
                case.items.append((side, number(price.replace("#", str(i + 1))),
                                   number(qty.replace("#", str(i + 1)))))
        elif word == "end":
            parts = rest.split()
            case.end = (STATUS[parts[0]], int(parts[1]) if len(parts) > 1 else 0)
        elif word == "head":
            symbol, kind = rest.split()
            case.head = (None if symbol == "-" else symbol.encode(), kind == "snapshot")
        else:
            raise SystemExit(f"{path}:{number_}: unknown line {line!r}")
    return setup, cases


def key_line(op, index, role, text):
    padded = text.ljust(16, b"\0")[:16]
    return f"{'K' if op == 'key' else 'N'} {index} {len(text)} {role} {padded.hex()}"


class Stimulus:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.index = 0
        self.seq = 1000

    def word(self, ctl, data=0):
        self.lines.append(f"W {(ctl << 32) | data:09x} {self.index}")
        self.index += 1
        return self.index - 1

    def payload(self, data):
        position = 0
        while position < len(data):
            size = min(self.rng.choice([4, 4, 4, 3, 2, 1]), len(data) - position)
            chunk = data[position:position + size]
            self.word(size - 1, int.from_bytes(chunk.ljust(4, b"\0"), "big"))
            position += size

    def sequence(self, value):
        self.word(LI_SEQ_HI, value >> 32)
        self.word(LI_SEQ_LO, value & 0xFFFFFFFF)


def build_stimulus(setup, cases, rng):
    stim = Stimulus(rng)
    for entry in setup:
        if entry[0] == "positions":
            stim.lines.append(f"P {entry[1]} {entry[2]}")
        else:
            stim.lines.append(key_line(*entry))

    plan = []
    for case in cases:
        for entry in case.key_writes:
            stim.lines.append(key_line(*entry))
        if case.positions:
            stim.lines.append(f"P {case.positions[0]} {case.positions[1]}")
        if case.hold:
            stim.lines.append(f"H {case.hold}")
        info = {"case": case, "seq": None, "symbol_word": None, "drops": 0}

        if case.gap:
            stim.seq += 5
            stim.sequence(stim.seq)
            stim.word(LI_GAP)
            info["seq"] = stim.seq
            plan.append(info)
            continue

        cuts = [0] + case.frames + [len(case.text)]
        frames = [case.text[cuts[i]:cuts[i + 1]] for i in range(len(cuts) - 1)]
        symbol_offset = None
        if case.head and case.head[0]:
            found = case.text.find(b'"' + case.head[0] + b'"')
            if found >= 0:
                symbol_offset = found + len(case.head[0]) + 1
        sent = len(frames) if case.abandon is None else case.abandon[1]
        if case.reset_after is not None:
            sent = case.reset_after

        for number_, frame in enumerate(frames[:sent]):
            start = LI_MSG_START if number_ == 0 else LI_FRAME_START
            stim.seq += 1
            if number_ in case.drops:
                stim.word(start)
                stim.payload(frame[:case.drops[number_]])
                stim.word(LI_FRAME_DROP)
                info["drops"] += 1
            stim.word(start)
            stim.payload(frame)
            stim.sequence(stim.seq)
            last = case.abandon is None and case.reset_after is None and number_ == len(frames) - 1
            end_word = stim.word(LI_FRAME_END, 1 if last else 0)
            if symbol_offset is not None and cuts[number_] <= symbol_offset < cuts[number_ + 1]:
                info["symbol_word"] = end_word
        if case.reset_after is not None:
            stim.lines.append("R 4")
            continue
        if case.abandon is not None:
            stim.seq += 1
            stim.sequence(stim.seq)
            stim.word(LI_ABANDON, case.abandon[0])
        info["seq"] = stim.seq
        plan.append(info)
    return stim, plan


def parse_log(path):
    events = []
    for line in path.read_text().splitlines():
        parts = line.split()
        if parts:
            events.append(parts)
    return events


def check(plan, writes, events, label):
    passed, failed = 0, 0
    unit = 0
    observed = [[] for _ in plan]
    heads = [[] for _ in plan]
    accepted = {}
    final_head = [None] * len(plan)
    head = None
    counts = None
    statuses = []
    problems = []

    for event in events:
        kind = event[0]
        if kind == "A":
            accepted[int(event[2])] = int(event[1])
        elif kind == "D":
            head = (int(event[2]), int(event[3]), int(event[1]), bytes.fromhex(event[4]), int(event[5]),
                    int(event[6], 16), int(event[7]), int(event[8]))
            if unit < len(plan):
                heads[unit].append(head)
        elif kind == "X":
            problems.append(f"level item visible without symbol and type at cycle {event[1]}")
        elif kind == "I":
            value = int(event[2], 16)
            if unit >= len(plan):
                problems.append(f"item after the last unit: {event[2]}")
                continue
            observed[unit].append(value)
            if value >> 72 == IT_END:
                final_head[unit] = head
                unit += 1
        elif kind == "R":
            # Whatever the cut message showed before the reset is not a unit.
            if unit < len(plan):
                heads[unit] = []
                observed[unit] = []
            head = None
        elif kind == "C":
            counts = (int(event[1]), int(event[2]))
        elif kind == "S":
            statuses.append((int(event[2]), int(event[3])))

    for number_, info in enumerate(plan):
        case = info["case"]
        errors = []
        expected = []
        for side, (price, price_mask), (qty, qty_mask) in case.items:
            kind = IT_ASK if side == "ask" else IT_BID
            expected.append(((kind << 72) | (price << 36) | qty,
                             (0xF << 72) | (price_mask << 36) | qty_mask))
        status, detail = case.end
        seq = info["seq"]
        end = (IT_END << 72) | (status << 68) | ((seq >> 32) << 36) | (detail << 32) | (seq & 0xFFFFFFFF)
        expected.append((end, (1 << 76) - 1))

        got = observed[number_]
        if len(got) != len(expected):
            errors.append(f"{len(got)} items, expected {len(expected)}")
        for position, (value, (want, mask)) in enumerate(zip(got, expected)):
            if value & mask != want & mask:
                errors.append(f"item {position}: {value:019x}, expected {want:019x} under mask {mask:019x}")
                break

        symbol, snapshot = case.head
        final = final_head[number_]
        if final is None:
            errors.append("no head state before the end item was popped")
        else:
            valid, symbol_valid, _, name, length, hashed, type_valid, snap = final
            want_valid = 1 if symbol else 0
            if valid != 1 or symbol_valid != want_valid or type_valid != 1 or snap != int(snapshot):
                errors.append(f"head at end {final[:2]} type {type_valid}/{snap}, "
                              f"expected symbol {want_valid} snapshot {int(snapshot)}")
        for state in heads[number_]:
            valid, symbol_valid, cycle, name, length, hashed, type_valid, snap = state
            if valid and symbol_valid:
                want = symbol.ljust(16, b"\0") if symbol else None
                if want is None or name != want or length != len(symbol) or hashed != crc16(symbol) & 0x3FF:
                    errors.append(f"head symbol {name!r}/{length}/{hashed:03x} at cycle {cycle}")
                    break
            if valid and type_valid and snap != int(snapshot) and status != STATUS["other_type"]:
                errors.append(f"head type snapshot {snap} at cycle {cycle}")
                break
        if symbol and info["symbol_word"] is not None:
            shown = [s[2] for s in heads[number_] if s[0] and s[1]]
            committed = accepted.get(info["symbol_word"])
            if shown and committed is not None and shown[0] <= committed:
                errors.append(f"symbol shown at cycle {shown[0]} before its frame ended at {committed}")

        if errors:
            failed += 1
            print(f"FAIL {label} {case.name}: " + "; ".join(errors))
        else:
            passed += 1

    table = KeyTable()
    expected = [(index, int(table.write(index, role, text))) for index, role, text in writes]
    if statuses != expected:
        failed += 1
        wrong = [(w, g) for w, g in zip(expected, statuses) if w != g][:3]
        print(f"FAIL {label} table writer statuses: {len(statuses)} answers for {len(expected)} writes, "
              f"first differences (expected, got) {wrong}")
    else:
        passed += 1

    drops = sum(info["drops"] for info in plan)
    if counts != (len(plan), drops):
        failed += 1
        print(f"FAIL {label} counters {counts}, expected units {len(plan)} rollbacks {drops}")
    else:
        passed += 1
    for problem in problems[:5]:
        print(f"FAIL {label} {problem}")
    failed += 1 if problems else 0
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", nargs="?", default=str(ROOT / "build" / "lane" / "unit"))
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--cases", default=str(CASES / "messages.txt"))
    args = parser.parse_args()
    build = pathlib.Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    rtl = pathlib.Path(args.rtl)

    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2",
               "--top-module", "tb_parse_lane", "--Mdir", str(build / "obj"), "-o", "tb_parse_lane",
               f"-I{rtl}"] + [str(rtl / f) for f in RTL] + [str(ROOT / "tests/unit/lane/tb_parse_lane.sv")]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        print("0 passed, 1 failed")
        return 1

    setup, cases = load_cases(pathlib.Path(args.cases))
    total_passed, total_failed = 0, 0
    writes = [(index, role, text) for op, index, role, text in
              [entry for entry in setup if entry[0] != "positions"] +
              [entry for case in cases for entry in case.key_writes]]
    runs = [(1, 20, 70, 0), (2, 0, 100, 1), (3, 50, 30, 3)]
    for seed, gap, ready, port in runs:
        label = f"seed{seed}"
        stim, plan = build_stimulus(setup, cases, random.Random(seed))
        stim_path = build / f"stim_{seed}.txt"
        log_path = build / f"log_{seed}.txt"
        stim_path.write_text("\n".join(stim.lines) + "\n")
        run = subprocess.run([str(build / "obj" / "tb_parse_lane"), f"+stim={stim_path}", f"+log={log_path}",
                              f"+seed={seed}", f"+gap={gap}", f"+ready={ready}", f"+port={port}"],
                             capture_output=True, text=True, timeout=600)
        if run.returncode != 0 or not log_path.exists():
            print(f"FAIL {label}: simulation ended with {run.returncode}\n{run.stdout[-2000:]}")
            total_failed += 1
            continue
        passed, failed = check(plan, writes, parse_log(log_path), label)
        total_passed += passed
        total_failed += failed
    print(f"{total_passed} passed, {total_failed} failed")
    return 0 if total_failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
