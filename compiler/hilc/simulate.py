# Double-precision step model

import math

import numpy as np

from . import STEP, TICKS


def destination_ticks(counts, table, groups, destinations):
    """TP and TN of every slot per step, and the diode-decided ticks per group."""
    positive = np.zeros((16, 16, 4))
    negative = np.zeros((16, 16, 4))
    decided = np.zeros((16, 16, 1))
    for g in range(16):
        for p in range(16):
            dpos, dneg = table[g][p]
            positive[g, p, dpos] = 1
            negative[g, p, dneg] = 1
            decided[g, p, 0] = dpos != dneg
    by_group = counts.astype(np.float64).transpose(1, 0, 2)
    tp = np.matmul(by_group, positive)
    tn = np.matmul(by_group, negative)
    diode = np.matmul(by_group, decided)[:, :, 0].T
    return tp[groups, :, destinations].T.copy(), tn[groups, :, destinations].T.copy(), diode


class PartitionModel:
    def __init__(self, partition, table, counts):
        self.partition = partition
        nx, nu, ns = len(partition.states), len(partition.inputs), len(partition.slots)
        self.nx, self.nu, self.ns = nx, nu, ns
        self.Ad, self.Bd = partition.Ad, partition.Bd
        self.tests = partition.test_rows
        self.outputs = partition.output_rows
        self.x = np.zeros(nx)
        self.u = np.array([item.value if item.kind == "host" else 0.0 for item in partition.inputs])
        self.y = np.zeros(len(partition.outputs))
        self.f = np.zeros(16)
        groups = np.array([s.group for s in partition.slots], dtype=int)
        destinations = np.array([s.destination for s in partition.slots], dtype=int)
        self.slot_group = groups
        self.tp, self.tn, self.decided = destination_ticks(counts, table, groups, destinations)
        self.tp /= TICKS
        self.tn /= TICKS
        index = []
        for slot in partition.slots:
            kind, name = slot.signal
            if kind == "x":
                index.append(partition.state_index(name))
            elif kind == "u":
                index.append(nx + partition.input_index(name))
            else:
                index.append(nx + nu)
        self.signal_index = np.array(index, dtype=int)
        self.membership = np.zeros((ns, 16))
        self.membership[np.arange(ns), groups] = 1.0
        self.test_group = np.array([leg.group for leg in partition.legs], dtype=int)
        self.tests_fixed = self.tests[:, :nx + nu]
        self.tests_source = self.tests[:, nx + nu:]
        self.peak_x = np.zeros(nx)
        self.peak_y = np.zeros(len(partition.outputs))
        self.peak_t = np.zeros(len(partition.legs))
        self.active = nx > 0
        self.ny = len(partition.outputs)

        # tests, outputs and next state from one product; the constant column is unused here
        state_input = np.hstack([partition.Ad, partition.Bd[:, :nu]])
        rows = np.vstack([self.tests[:, :nx + nu], self.outputs[:, :nx + nu], state_input])
        sources = np.vstack([self.tests_source, self.outputs[:, nx + nu:], partition.Bd[:, nu:]])
        self.stacked = np.hstack([rows, np.zeros((rows.shape[0], 1)), sources])
        self.stacked_source = sources

    def decide(self, t_base, slopes, decided):
        f = self.f.copy()
        rows = [(row, g) for row, g in enumerate(self.test_group.tolist()) if decided[g] > 0]
        if rows:
            for _ in range(8):
                moved = False
                for row, g in rows:
                    own = slopes[row, g]
                    t_zero = t_base[row] + slopes[row] @ f - own * f[g]
                    if t_zero >= 0:
                        new = 0.0
                    elif t_zero + own <= 0:
                        new = 1.0
                    else:
                        new = t_zero / -own
                    if abs(new - f[g]) > 1e-12:
                        f[g] = new
                        moved = True
                if not moved:
                    break
        t = t_base + slopes @ f
        for row, g in enumerate(self.test_group.tolist()):
            if decided[g] == 0:
                f[g] = 0.0 if t[row] > 0 else (1.0 if t[row] < 0 else f[g])
        self.f = f
        return t

    def step(self, k):
        if not self.active:
            return
        nx, nu, nt = self.nx, self.nu, len(self.test_group)
        vector = np.empty(nx + nu + 1 + self.ns)
        vector[:nx] = self.x
        vector[nx:nx + nu] = self.u
        vector[nx + nu] = 1.0
        signal = vector[self.signal_index]
        tp = self.tp[k]
        base_p = tp * signal
        slope_p = (self.tn[k] - tp) * signal
        vector[nx + nu + 1:] = base_p
        stacked = self.stacked @ vector
        if nt:
            slopes = (self.tests_source * slope_p) @ self.membership
            t = self.decide(stacked[:nt], slopes, self.decided[k])
            np.maximum(self.peak_t, np.abs(t), out=self.peak_t)
            stacked += self.stacked_source @ (slope_p * self.f[self.slot_group])
        self.y = stacked[nt:nt + self.ny]
        self.x = stacked[nt + self.ny:]
        np.maximum(self.peak_x, np.abs(self.x), out=self.peak_x)
        np.maximum(self.peak_y, np.abs(self.y), out=self.peak_y)


class MachineModel:
    def __init__(self, partition, model):
        machine = partition.machine
        p = machine.params
        self.model = model
        self.index = [partition.state_index(f"{machine.name}.{s}") for s in ("ialpha", "ibeta", "psialpha", "psibeta")]
        self.inputs = (partition.input_index(f"{machine.name}.w_psibeta"), partition.input_index(f"{machine.name}.w_psialpha"))
        self.torque_gain = 1.5 * p["poles"] / 2 * p["lm"] / p["lr"]
        decay = -p["kf"] / p["j"]
        self.speed_decay = math.expm1(decay * STEP)
        self.speed_gain = (self.speed_decay / decay if decay else STEP) / p["j"]
        self.load = p["tload"]
        self.w = p["speed"]
        self.peak_w = abs(self.w)
        self.peak_torque = 0.0

    def latch(self):
        ia, ib, pa, pb = (self.model.x[i] for i in self.index)
        self.latched = (ia, ib, pa, pb)

    def update(self):
        ia, ib, pa, pb = self.latched
        torque = self.torque_gain * (pa * ib - pb * ia)
        self.w += self.speed_decay * self.w + self.speed_gain * (torque - self.load)
        self.model.u[self.inputs[0]] = self.w * pb
        self.model.u[self.inputs[1]] = self.w * pa
        self.peak_w = max(self.peak_w, abs(self.w))
        self.peak_torque = max(self.peak_torque, abs(torque))


def run(partitions, tables, counts, steps, log=None):
    models = {part: PartitionModel(partitions[part], tables[part], counts) for part in "AB"}
    machine = None
    for part in "AB":
        if partitions[part].machine is not None:
            machine = MachineModel(partitions[part], models[part])
    links = []
    for part in "AB":
        for i, item in enumerate(partitions[part].inputs):
            if item.kind == "couple":
                source_part, row_name = item.source
                links.append((models[part], i, models[source_part], partitions[source_part].output_index(row_name)))
    report = max(1, steps // 10)
    for k in range(steps):
        if machine is not None:
            machine.latch()
        for part in "AB":
            models[part].step(k)
        if machine is not None:
            machine.update()
        for target, i, source, row in links:
            target.u[i] = source.y[row]
        if log and (k + 1) % report == 0:
            log(f"  estimate run {100 * (k + 1) // steps}%")
    return models, machine
