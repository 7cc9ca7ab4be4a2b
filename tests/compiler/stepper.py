# Integer step of the solver chapter

import numpy as np

TICKS = 150

# schedule of the solver step, core cycles from the step start
LAST_PASS_CYCLE = 84


def ready(column):
    if column < 16:
        return 2
    if column < 28:
        return 4 + (column - 16) // 2
    return 13 + column - 28


def first_decision(columns):
    cycle, last = 1, 0
    for column in sorted(columns):
        cycle = max(cycle + 1, ready(column))
        last = cycle
    return max(last + 8, 36)


def pass_end(decision, changed, splits):
    return decision + changed + (splits + 22 if splits else 8)


class ImageError(Exception):
    pass


def read_image(path):
    writes = {}
    with open(path, encoding="ascii") as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != "# aventurine image 1":
        raise ImageError(f"{path}: missing title line '# aventurine image 1'")
    for number, line in enumerate(lines[1:], start=2):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or any(len(f) != 8 for f in fields):
            raise ImageError(f"{path}:{number}: expected two 8-digit hex words")
        try:
            address, value = int(fields[0], 16), int(fields[1], 16)
        except ValueError:
            raise ImageError(f"{path}:{number}: not hexadecimal") from None
        if address % 4:
            raise ImageError(f"{path}:{number}: address not word aligned")
        writes[address] = value
    return writes


def read_stimulus(path):
    with open(path, encoding="ascii") as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != "# aventurine stimulus 1":
        raise ImageError(f"{path}: missing title line '# aventurine stimulus 1'")
    ticks, words = [], []
    for number, line in enumerate(lines[1:], start=2):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2:
            raise ImageError(f"{path}:{number}: expected a tick and a gate word")
        tick, word = int(fields[0]), int(fields[1], 16)
        if ticks and tick <= ticks[-1]:
            raise ImageError(f"{path}:{number}: ticks must increase strictly")
        ticks.append(tick)
        words.append(word)
    if not ticks or ticks[0] != 0:
        raise ImageError(f"{path}: the first line must give tick 0")
    return np.array(ticks, dtype=np.int64), np.array(words, dtype=np.uint32)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rnd(a, n):
    return a if n == 0 else (a + (1 << (n - 1))) >> n


def sat(a, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, a))


def broadcast(x):
    return min(rnd(x, 14), 131071)


class Partition:
    def __init__(self, writes, base, inputs=8):
        def get(offset):
            if base + offset not in writes:
                raise ImageError(f"image writes no register at {base + offset:08x}")
            return writes[base + offset]

        self.nin = inputs
        self.coef = np.array([[signed(get((row * 64 + col) * 4), 18) for col in range(44)] for row in range(40)], dtype=np.int64)
        self.shift = [get(0x4000 + row * 4) & 15 for row in range(40)]
        self.hysteresis = [get(0x4100 + k * 4) & 0x1FFFF for k in range(12)]
        self.slots = []
        for j in range(16):
            word = get(0x4200 + j * 8)
            self.slots.append((word & 15, (word >> 4) & 3, (word >> 8) & 63, signed(get(0x4204 + j * 8), 18)))
        self.conduction = []
        for g in range(16):
            word = get(0x4300 + g * 4)
            self.conduction.append((word & 1, (word >> 4) & 15))
        self.pattern = [[(get(0x4400 + (g * 16 + p) * 4) & 3, (get(0x4400 + (g * 16 + p) * 4) >> 2) & 3) for p in range(16)] for g in range(16)]
        self.select = [(get(0x4800 + i * 4) & 3, (get(0x4800 + i * 4) >> 8) & 15) for i in range(12)]
        self.host = [signed(get(0x80000 + i * 4), 18) for i in range(12)]
        self.mask = get(0x4900) | (get(0x4904) & 0xFFF) << 32
        usable = list(range(16)) + list(range(16, 16 + inputs)) + list(range(28, 44))
        self.columns = [c for c in usable if self.mask >> c & 1]
        self.source_issued = [self.mask >> (28 + j) & 1 == 1 for j in range(16)]
        self.decision = first_decision(self.columns)
        self.x = [0] * 16
        self.f = [0] * 16
        self.y = [0] * 12
        self.t = [0] * 12
        self.nonconverged = 0
        self.saturated = 0

    def sources(self, T, b, u):
        values = []
        for group, destination, select, constant in self.slots:
            if select < 16:
                signal = b[select]
            elif select < 28:
                signal = u[select - 16]
            else:
                signal = constant
            values.append(rnd(T[group][destination] * signal, 9))
        return values

    def ticks(self, counts, f):
        T = [[0] * 4 for _ in range(16)]
        for g in range(16):
            tp, tn = [0] * 4, [0] * 4
            for p in range(16):
                dpos, dneg = self.pattern[g][p]
                tp[dpos] += counts[g][p]
                tn[dneg] += counts[g][p]
            for d in range(4):
                T[g][d] = tp[d] + rnd((tn[d] - tp[d]) * f[g], 8)
        return T

    def decided(self, counts):
        return [sum(counts[g][p] for p in range(16) if self.pattern[g][p][0] != self.pattern[g][p][1]) for g in range(16)]

    def rows(self, vector):
        return self.coef[:, self.columns] @ np.array([vector[c] for c in self.columns], dtype=np.int64)

    def step(self, counts, u):
        b = [broadcast(x) for x in self.x]
        u = [u[i] if i < self.nin else 0 for i in range(12)]
        f = list(self.f)
        D = self.decided(counts)
        s = self.sources(self.ticks(counts, f), b, u)
        acc = self.rows(b + u + s)
        tests = [sat(rnd(int(acc[16 + k]), 14 + self.shift[16 + k]), 18) for k in range(12)]
        enabled = [(g, k) for g, (on, k) in enumerate(self.conduction) if on]

        stage = [0] * 16
        remembered = [(0, 0)] * 16
        decision = self.decision
        converged = False
        first = True
        self.unresolved = False
        while True:
            splits = 0
            new_f = list(f)
            new_stage = list(stage)
            new_remembered = list(remembered)
            moved = False
            for g, k in enabled:
                # groups without diode-decided ticks only track their sign, once
                if D[g] == 0:
                    h = self.hysteresis[k]
                    if first and tests[k] > h:
                        new_f[g] = 0
                    elif first and tests[k] < -h:
                        new_f[g] = 256
                    continue
                t, h = tests[k], self.hysteresis[k]
                ok = (f[g] == 0 and t >= -h) or (f[g] == 256 and t <= h) or (0 < f[g] < 256 and -h <= t <= h)
                if ok:
                    new_stage[g] = 0
                    continue
                moved = True
                fa, ta = remembered[g]
                if stage[g] == 1 and (t < 0 < ta or ta < 0 < t):
                    den = abs(ta) + abs(t)
                    q = (abs(ta) * 256 + den // 2) // den
                    new_f[g] = fa + rnd((f[g] - fa) * q, 8)
                    new_stage[g] = 2
                    splits += 1
                else:
                    new_remembered[g] = (f[g], t)
                    new_f[g] = 256 if t < 0 else 0
                    new_stage[g] = 1

            first = False

            # no room for even one column after this decision
            if pass_end(decision, 1, splits) > LAST_PASS_CYCLE:
                converged = not moved
                self.unresolved = moved
                break

            stage, remembered = new_stage, new_remembered
            new_s = self.sources(self.ticks(counts, new_f), b, u)
            changed = [j for j in range(16) if new_s[j] != s[j] and self.source_issued[j]]
            if not changed:
                f = new_f
                converged = True
                break
            end = pass_end(decision, len(changed), splits)
            if end > LAST_PASS_CYCLE:
                f = new_f
                break
            delta = [0] * 28 + [new_s[j] - s[j] for j in range(16)]
            acc = acc + self.rows(delta)
            s, f = new_s, new_f
            decision = end
            tests = [sat(rnd(int(acc[16 + k]), 14 + self.shift[16 + k]), 18) for k in range(12)]
        if not converged:
            self.nonconverged += 1
        self.f = f
        saturated = False
        for i in range(16):
            total = self.x[i] + rnd(int(acc[i]), self.shift[i])
            self.x[i] = sat(total, 32)
            saturated |= self.x[i] != total
        for o in range(12):
            raw = rnd(int(acc[28 + o]), 14 + self.shift[28 + o])
            self.y[o] = sat(raw, 18)
            saturated |= self.y[o] != raw
        self.t = tests
        self.saturated += saturated


class Machine:
    def __init__(self, writes):
        base = 0x500000
        self.select = [((writes[base + n * 4]) & 1, (writes[base + n * 4] >> 4) & 15) for n in range(4)]
        self.kte = signed(writes[base + 0x10], 18)
        self.kf = signed(writes[base + 0x14], 18)
        self.kload = signed(writes[base + 0x18], 18)
        self.shift = writes[base + 0x1C] & 15
        self.w = signed(writes[base + 0x80000], 32)
        self.outputs = [0, 0, 0, 0]

    def step(self, partitions):
        ia, ib, pa, pb = (broadcast(partitions["AB"[p]].x[s]) for p, s in self.select)
        bw = broadcast(self.w)
        e = sat(rnd(pa * ib - pb * ia, 17), 18)
        self.w = sat(self.w + rnd(self.kte * e + self.kf * bw + self.kload * 131071, self.shift), 32)
        bw = broadcast(self.w)
        self.outputs = [sat(rnd(bw * pb, 17), 18), sat(rnd(bw * pa, 17), 18), bw, e]


def frame_counts(ticks, words, steps, groups):
    total = steps * TICKS
    bounds = np.append(ticks, max(total, int(ticks[-1]) + 1))
    lengths = np.minimum(bounds[1:], total) - np.minimum(bounds[:-1], total)
    level = np.repeat(words, np.maximum(lengths, 0))[:total]
    counts = np.zeros((steps, 16, 16), dtype=np.int64)
    window = np.arange(total) // TICKS
    for g, gates in enumerate(groups):
        pattern = np.zeros(total, dtype=np.int64)
        for bit, gate in enumerate(gates):
            pattern |= ((level >> np.uint32(gate)) & 1).astype(np.int64) << bit
        counts[:, g, :] = np.bincount(window * 16 + pattern, minlength=steps * 16).reshape(steps, 16)
    return counts


def gate_groups(writes):
    groups = []
    for g in range(16):
        word = writes[0x300000 + g * 4]
        gates = []
        for slot in range(4):
            byte = (word >> (8 * slot)) & 0xFF
            if byte & 0x80:
                gates.append(byte & 31)
        groups.append(gates)
    return groups


def run(image, stimulus, steps, inputs=8, record=None):
    writes = read_image(image)
    ticks, words = read_stimulus(stimulus)
    counts = frame_counts(ticks, words, steps, gate_groups(writes))
    partitions = {"A": Partition(writes, 0x100000, inputs), "B": Partition(writes, 0x200000, inputs)}
    machine = Machine(writes)
    trace = []
    for k in range(steps):
        frame = [[int(c) for c in row] for row in counts[k]]
        latched = {}
        for name, partition in partitions.items():
            other = partitions["B" if name == "A" else "A"]
            values = []
            for i, (kind, index) in enumerate(partition.select):
                if kind == 0:
                    values.append(partition.host[i])
                elif kind == 1:
                    values.append(other.y[index])
                else:
                    values.append(machine.outputs[index])
            latched[name] = values
        machine_inputs = {name: list(p.x) for name, p in partitions.items()}
        for name, partition in partitions.items():
            partition.step(frame, latched[name])
        if any(machine.select[n] != (0, 0) for n in range(4)) or machine.kte:
            saved = {name: p.x for name, p in partitions.items()}
            for name, p in partitions.items():
                p.x = machine_inputs[name]
            machine.step(partitions)
            for name, p in partitions.items():
                p.x = saved[name]
        if record is not None:
            trace.append(record(partitions, machine))
    return partitions, machine, trace
