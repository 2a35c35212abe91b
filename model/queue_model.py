#!/usr/bin/env python3
"""Cycle-level model of the swath bank queues and readout, used to choose the bank map."""

import os

# One thread per worker process, set before numpy loads
for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[_name] = "1"

import argparse
import csv
import multiprocessing
import sys
import time

import numpy as np

# Block sizes
SPOTS = 16
STREAMS = 4
CYCLES_PER_FRAME = 4
LANES = STREAMS * CYCLES_PER_FRAME
BANKS = 8
QUEUE_DEPTH = 16
WINDOW_WIDTH = 64
WINDOW_HEIGHT = 32
CELLS_PER_BEAT = 4
BEATS = WINDOW_WIDTH * WINDOW_HEIGHT // CELLS_PER_BEAT
OUTSTANDING_BEATS = 4
DRAIN_CYCLES = 44

# Sweep
PITCHES = (1.0, 1.1, 1.2, 1.3, 1.4, 1.414, 1.5)
MOTIONS = (0.0, 0.05, 0.1, 0.25, 0.5, 0.75, 1.0)
HEAD_START = (0.31, 0.62)
FAST_MOTIONS = (0.25, 0.5, 0.75, 1.0)
SLOWEST_MOTION = 0.05
LIMIT_ANGLES = (0.0, 15.0, 30.0, 45.0, 60.0, 75.0, 90.0)
EXTRA_STARTS = ((0.05, 0.05), (0.5, 0.5), (0.83, 0.17))

# Encoder jitter sweep
JITTER_AMPLITUDES = (0.25, 0.35, 0.5)
JITTER_SEEDS = (1, 2, 3)
JITTER_MOTIONS = (0.05, 0.1)
QUICK_JITTER_AMPLITUDE = 0.5

# Cases of the 0.1 degree jitter sweep in which M234 drops, repeated by the
# quick run: angle, pitch, motion, amplitude, seed
JITTER_CASES = (
    (225.3, 1.414, 0.0, 0.5, 4),
    (315.5, 1.414, 0.05, 0.35, 3),
    (44.3, 1.4, 0.05, 0.5, 2),
)

# Every case runs until the head has moved three window widths, and at least
# 768 frames so that the fast cases see several readouts.
TRAVEL_CELLS = 3 * WINDOW_WIDTH
MIN_FRAMES = 768
MAX_PROCESSES = 6

# With the head at rest no window is ever left, so the host is assumed to close
# one every 256 frames to keep readout busy during the stationary cases.
STATIONARY_CLOSE_FRAMES = 256

# Bank map rows for bank2, bank1 and bank0, each a mask of y bits (bit 0 is y0)
# The first matrix is singular. It stays here to show readout starvation.
FIRST_MATRIX = (0b001, 0b000, 0b011)
CHOSEN_MATRIX = (0b010, 0b111, 0b100)

# Release 2.0 used M234 and the first sixteen-spot design M143, so the fine
# sweep keeps both for comparison
RELEASE_2_0_MATRIX = (0b010, 0b011, 0b100)
EARLIER_MATRIX = (0b001, 0b100, 0b011)

EPSILON = 1e-9


# Bank maps

def matrix_label(rows):
    return "M" + "".join(str(row) for row in rows)


def matrix_text(rows):
    terms = []
    for bit, row in zip((2, 1, 0), rows):
        ys = ["y%d" % index for index in range(3) if row >> index & 1]
        terms.append("bank%d = " % bit + " ^ ".join(["x%d" % bit] + ys))
    return ", ".join(terms)


def gf2_rank(rows):
    rows = list(rows)
    rank = 0
    for bit in range(3):
        pivot = next((index for index in range(rank, 3) if rows[index] >> bit & 1), None)
        if pivot is None:
            continue
        rows[rank], rows[pivot] = rows[pivot], rows[rank]
        for index in range(3):
            if index != rank and rows[index] >> bit & 1:
                rows[index] ^= rows[rank]
        rank += 1
    return rank


def invertible_matrices():
    every = [(a, b, c) for a in range(8) for b in range(8) for c in range(8)]
    return [rows for rows in every if gf2_rank(rows) == 3]


def xor_map_table(rows):
    y = np.arange(WINDOW_HEIGHT)[:, None]
    x = np.arange(WINDOW_WIDTH)[None, :]
    bank = np.broadcast_to(x & 7, (WINDOW_HEIGHT, WINDOW_WIDTH)).copy()
    for bit, row in zip((2, 1, 0), rows):
        parity = np.zeros_like(y)
        for index in range(3):
            if row >> index & 1:
                parity ^= y >> index & 1
        bank ^= parity << bit
    return bank.astype(np.int8)


def linear_map_table(step):
    y = np.arange(WINDOW_HEIGHT)[:, None]
    x = np.arange(WINDOW_WIDTH)[None, :]
    return ((x + step * y) % BANKS).astype(np.int8)


def beat_masks(tables):
    cells = tables.reshape(len(tables), BEATS, CELLS_PER_BEAT).astype(np.int64)
    masks = np.zeros((len(tables), BEATS), dtype=np.int64)
    for cell in range(CELLS_PER_BEAT):
        masks |= 1 << cells[:, :, cell]
    spread = np.array([bin(value).count("1") for value in range(256)])[masks]
    if (spread != CELLS_PER_BEAT).any():
        raise ValueError("a bank map puts two cells of one beat in the same bank")
    return masks.astype(np.uint8)


# Cycle simulation

def window_origin(cells, step, size, margin=0):
    low = cells.min(0)
    high = cells.max(0)
    centred = low - (size - (high - low + 1)) // 2
    return np.where(step > EPSILON, low - margin, np.where(step < -EPSILON, high - size + 1 + margin, centred))


# Jitter draws

MASK64 = (1 << 64) - 1


def mix64(value):
    value = (value ^ (value >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
    value = (value ^ (value >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
    return value ^ (value >> np.uint64(31))


def case_keys(seed, angle, pitch, motion):
    """One 64-bit key per case, so that a case sees the same jitter in any batch and with any map."""
    fields = (np.asarray(seed), np.round(np.asarray(angle) * 10), np.round(np.asarray(pitch) * 1000),
              np.round(np.asarray(motion) * 1000))
    key = np.zeros(np.broadcast(*fields).shape, dtype=np.uint64)
    for field in fields:
        key = mix64(key ^ np.asarray(field).astype(np.int64).astype(np.uint64)) + np.uint64(0x9E3779B97F4A7C15)
    return key


def jitter_draw(keys, frame, axis):
    """Uniform draw in [-1, 1) for one frame and axis of every case."""
    counter = np.uint64((2 * frame + axis + 1) * 0x9E3779B97F4A7C15 & MASK64)
    bits = mix64(keys + counter) >> np.uint64(11)
    return bits.astype(np.float64) * 2.0 ** -52 - 1.0


def simulate(tables, map_index, angle, pitch, motion, frames, combine=True, start=HEAD_START, spots=SPOTS,
             amplitude=None, seed=None, trace=None):
    """Run a batch of cases side by side and return per-case counters."""
    count = len(angle)
    cells_per_window = WINDOW_WIDTH * WINDOW_HEIGHT
    flat_tables = tables.reshape(-1).astype(np.int8)
    table_base = (map_index * cells_per_window).astype(np.int32)
    masks = beat_masks(tables)
    field_shift = (3 * np.arange(BANKS, dtype=np.int32))[:, None]
    bank_bits = (1 << np.arange(BANKS)).astype(np.uint8)[:, None]

    # Spot geometry, one row per spot and one column per case
    theta = np.radians(angle)
    offset = (np.arange(spots) - (spots - 1) / 2)[:, None] * pitch[None, :]
    spot_x = start[0] + offset * np.cos(theta)
    spot_y = start[1] + offset * np.sin(theta)
    step_x = -motion * np.sin(theta)
    step_y = motion * np.cos(theta)
    stationary = motion == 0

    # Encoder jitter moves every spot of a case by one draw per frame and axis.
    # The host places windows from the nominal track and keeps a margin of
    # whole cells, so that jitter alone never closes a window.
    jittered = amplitude is not None and np.any(amplitude > 0)
    if jittered:
        amplitude = np.broadcast_to(np.asarray(amplitude, dtype=np.float64), (count,))
        keys = case_keys(np.broadcast_to(seed, (count,)), angle, pitch, motion)
        margin = np.ceil(amplitude - EPSILON).astype(np.int32)
    else:
        margin = np.zeros(count, dtype=np.int32)

    # Window state
    origin_x = np.zeros(count, dtype=np.int32)
    origin_y = np.zeros(count, dtype=np.int32)
    tag = np.zeros(count, dtype=np.int32)
    pending = np.zeros(count, dtype=bool)
    last_switch = np.zeros(count, dtype=np.int64)

    # Lane state: tag and window cell of the pending operation, or -1
    lane_key = np.full((spots, count), -1, dtype=np.int32)

    # Serializer slots of the lanes above the spot count stay empty
    code = np.zeros((LANES, count), dtype=np.int32)

    # Queue state, one row per bank
    queue = np.zeros((BANKS, count), dtype=np.int16)
    old_entries = np.zeros((BANKS, count), dtype=np.int16)

    # Readout state, one mask of unread banks per outstanding beat
    draining = np.zeros(count, dtype=bool)
    drain_frame = np.zeros(count, dtype=np.int64)
    reading = np.zeros(count, dtype=bool)
    read_start = np.zeros(count, dtype=np.int64)
    retired = np.zeros(count, dtype=np.int64)
    slots = np.zeros((OUTSTANDING_BEATS, count), dtype=np.uint8)

    # Counters
    result = {
        "ops": np.zeros(count, dtype=np.int64),
        "drops": np.zeros(count, dtype=np.int64),
        "outside": np.zeros(count, dtype=np.int64),
        "closes": np.zeros(count, dtype=np.int64),
        "pending_closes": np.zeros(count, dtype=np.int64),
        "readouts": np.zeros(count, dtype=np.int64),
        "longest_readout": np.zeros(count, dtype=np.int64),
        "unfinished_readout": np.zeros(count, dtype=bool),
        "peak_queue": np.zeros(count, dtype=np.int64),
        "shortest_period": np.full(count, np.iinfo(np.int64).max, dtype=np.int64),
    }

    for frame in range(frames):
        track_x = spot_x + frame * step_x
        track_y = spot_y + frame * step_y
        nominal_x = np.floor(track_x).astype(np.int32)
        nominal_y = np.floor(track_y).astype(np.int32)
        if jittered:
            shift_x = amplitude * jitter_draw(keys, frame, 0)
            shift_y = amplitude * jitter_draw(keys, frame, 1)
            cell_x = np.floor(track_x + shift_x).astype(np.int32)
            cell_y = np.floor(track_y + shift_y).astype(np.int32)
        else:
            cell_x = nominal_x
            cell_y = nominal_y

        # Window control
        if frame == 0:
            origin_x = window_origin(nominal_x, step_x, WINDOW_WIDTH, margin)
            origin_y = window_origin(nominal_y, step_y, WINDOW_HEIGHT, margin)
        window_x = cell_x - origin_x
        window_y = cell_y - origin_y
        inside = (window_x.view(np.uint32) < WINDOW_WIDTH) & (window_y.view(np.uint32) < WINDOW_HEIGHT)
        if frame > 0:
            if jittered:
                kept_x = (nominal_x - origin_x - margin).view(np.uint32) < WINDOW_WIDTH - 2 * margin
                kept_y = (nominal_y - origin_y - margin).view(np.uint32) < WINDOW_HEIGHT - 2 * margin
                moving_out = ~(kept_x & kept_y).all(0)
            else:
                moving_out = ~inside.all(0)
            leaving = np.where(stationary, frame % STATIONARY_CLOSE_FRAMES == 0, moving_out)
            request = leaving & ~pending
            busy = draining | reading
            held = request & busy
            result["pending_closes"] += held
            pending |= held
            switch = (request | pending) & ~busy
            pending &= ~switch
            if switch.any():
                moved = np.nonzero(switch)[0]
                tag[moved] += 1
                origin_x[moved] = window_origin(nominal_x[:, moved], step_x[moved], WINDOW_WIDTH, margin[moved])
                origin_y[moved] = window_origin(nominal_y[:, moved], step_y[moved], WINDOW_HEIGHT, margin[moved])
                window_x = cell_x - origin_x
                window_y = cell_y - origin_y
                inside = (window_x.view(np.uint32) < WINDOW_WIDTH) & (window_y.view(np.uint32) < WINDOW_HEIGHT)
                period = frame - last_switch[moved]
                result["shortest_period"][moved] = np.minimum(result["shortest_period"][moved], period)
                last_switch[moved] = frame
                result["closes"][moved] += 1
                draining[moved] = True
                drain_frame[moved] = frame
                old_entries[:, moved] = queue[:, moved]
        result["outside"] += spots - inside.sum(0)

        # Lane combining
        tag_base = tag * cells_per_window
        key = np.where(inside, tag_base + window_y * WINDOW_WIDTH + window_x, -1)
        emit = lane_key >= 0
        if combine:
            emit &= lane_key != key
        result["ops"] += emit.sum(0)
        bank = flat_tables.take(table_base + (lane_key & (cells_per_window - 1))).astype(np.int32)

        # Every operation of a frame carries one tag, the old one only in the
        # frame that switches windows. Arrivals are counted in 3-bit fields, one per bank.
        closing = (emit & (lane_key < tag_base)).any(0)
        code[:spots] = np.left_shift(emit.astype(np.int32), 3 * bank)
        arrivals_packed = code.reshape(CYCLES_PER_FRAME, STREAMS, count).sum(1)
        if trace is not None:
            for spot in range(spots):
                sent = int(lane_key[spot, 0]) if emit[spot, 0] else -1
                trace["samples"].append({
                    "frame": frame, "spot": spot,
                    "jitter_x": round(float(shift_x[0]), 6) if jittered else 0.0,
                    "jitter_y": round(float(shift_y[0]), 6) if jittered else 0.0,
                    "cell_x": int(cell_x[spot, 0]), "cell_y": int(cell_y[spot, 0]),
                    "origin_x": int(origin_x[0]), "origin_y": int(origin_y[0]),
                    "sent_tag": sent // cells_per_window if sent >= 0 else "",
                    "sent_x": sent % WINDOW_WIDTH if sent >= 0 else "",
                    "sent_y": sent % cells_per_window // WINDOW_WIDTH if sent >= 0 else "",
                    "sent_bank": int(bank[spot, 0]) if sent >= 0 else "",
                    "sent_cycle": frame * CYCLES_PER_FRAME + spot // STREAMS if sent >= 0 else ""})
        lane_key = key

        for phase in range(CYCLES_PER_FRAME):
            cycle = frame * CYCLES_PER_FRAME + phase

            # Merge engines take the queue heads
            start = queue
            empty = start == 0
            served = ~empty
            old_entries = old_entries - (served & (old_entries > 0))

            # Crossbar writes
            # A queue counts as full on its start-of-cycle level, so the head
            # leaving in this cycle does not make room until the next one.
            arrivals = ((arrivals_packed[phase] >> field_shift) & 7).astype(np.int16)
            accepted = np.minimum(arrivals, QUEUE_DEPTH - start)
            result["drops"] += (arrivals - accepted).sum(0)
            if trace is not None:
                lost = arrivals[:, 0] - accepted[:, 0]
                trace["cycles"].append({"cycle": cycle, "frame": frame,
                                        "levels": " ".join(str(int(level)) for level in start[:, 0]),
                                        "writes": " ".join(str(int(value)) for value in arrivals[:, 0]),
                                        "drops": " ".join(str(int(value)) for value in lost)})
            np.maximum(result["peak_queue"], (start + accepted).max(0), out=result["peak_queue"])
            queue = start - served + accepted
            old_entries += accepted * closing

            # Readout reads in banks whose queue was empty
            if reading.any():
                available = np.bitwise_or.reduce(empty.view(np.uint8) * bank_bits, axis=0)
                for slot in range(OUTSTANDING_BEATS):
                    take = slots[slot] & available
                    slots[slot] ^= take
                    available &= ~take
                leaving_beat = reading & (slots[0] == 0)
                if leaving_beat.any():
                    moved = np.nonzero(leaving_beat)[0]
                    slots[:-1, moved] = slots[1:, moved]
                    following = retired[moved] + OUTSTANDING_BEATS
                    slots[-1, moved] = np.where(following < BEATS,
                                                masks[map_index[moved], np.minimum(following, BEATS - 1)], 0)
                    retired[moved] += 1
                    finished = moved[retired[moved] == BEATS]
                    elapsed = cycle + 1 - read_start[finished]
                    result["longest_readout"][finished] = np.maximum(result["longest_readout"][finished], elapsed)
                    result["readouts"][finished] += 1
                    reading[finished] = False

            # Readout starts after the fixed drain wait once the closed window has left the queues
            ready = draining & (cycle + 1 - drain_frame * CYCLES_PER_FRAME >= DRAIN_CYCLES)
            ready &= ~old_entries.any(0)
            if ready.any():
                moved = np.nonzero(ready)[0]
                draining[moved] = False
                reading[moved] = True
                read_start[moved] = cycle + 1
                retired[moved] = 0
                slots[:, moved] = masks[map_index[moved], :OUTSTANDING_BEATS].T

    # A readout still running counts with its time so far
    end = frames * CYCLES_PER_FRAME
    result["unfinished_readout"] = reading.copy()
    result["longest_readout"] = np.where(reading, np.maximum(result["longest_readout"], end - read_start),
                                         result["longest_readout"])
    result["shortest_period"] = np.where(result["closes"] > 0, result["shortest_period"], 0)
    result["shortest_period"] *= CYCLES_PER_FRAME
    return result


def frames_for(motion):
    if motion == 0:
        return 4 * STATIONARY_CLOSE_FRAMES
    return max(MIN_FRAMES, int(np.ceil(TRAVEL_CELLS / motion)))


# Sweep driver

MAP_NAMES = []
MAP_TABLES = None


def build_maps():
    global MAP_NAMES, MAP_TABLES
    matrices = invertible_matrices()
    MAP_NAMES = [matrix_label(rows) for rows in matrices] + [matrix_label(FIRST_MATRIX), "linear3", "linear7"]
    tables = [xor_map_table(rows) for rows in matrices]
    tables += [xor_map_table(FIRST_MATRIX), linear_map_table(3), linear_map_table(7)]
    MAP_TABLES = np.stack(tables)


def map_number(name):
    return MAP_NAMES.index(name)


def map_equation(name):
    if name.startswith("linear"):
        return "bank = (x + %sy) mod 8" % name[len("linear"):]
    return matrix_text(tuple(int(digit) for digit in name[1:]))


def run_task(task):
    numbers, angle, pitch, motion, combine, start, spots, amplitude, seed = task
    used, local = np.unique(numbers, return_inverse=True)
    motions = np.full(len(angle), motion)
    result = simulate(MAP_TABLES[used], local, angle, pitch, motions, frames_for(motion), combine, start, spots,
                      amplitude, seed)
    return task, result


def make_tasks(names, angles, pitches, motions, combine, start, spots, chunk, amplitudes, seeds):
    numbers = [map_number(name) for name in names]
    grid = np.meshgrid(numbers, amplitudes, seeds, pitches, angles, indexing="ij")
    flat_map, flat_amplitude, flat_seed, flat_pitch, flat_angle = (values.ravel() for values in grid)
    flat_map = flat_map.astype(np.int64)
    flat_seed = flat_seed.astype(np.int64)
    jittered = any(amplitude > 0 for amplitude in amplitudes)
    tasks = []
    for motion in motions:
        # Slow cases run longer, so they go in smaller batches
        size = max(4096, chunk * frames_for(1.0) // frames_for(motion))
        for first in range(0, len(flat_angle), size):
            part = slice(first, first + size)
            tasks.append((flat_map[part], flat_angle[part], flat_pitch[part], motion, combine, start, spots,
                          flat_amplitude[part] if jittered else None, flat_seed[part] if jittered else None))
    tasks.sort(key=lambda task: -len(task[1]) * frames_for(task[3]))
    return tasks


def run_sweep(names, angles, pitches, motions, combine, processes, spots, start=HEAD_START, chunk=16384,
              amplitudes=(0.0,), seeds=(0,)):
    """Simulate every map, pitch, angle and motion and return one array per column."""
    tasks = make_tasks(names, angles, pitches, motions, combine, start, spots, chunk, amplitudes, seeds)

    # The calling process takes a share of the work itself, so that no more
    # than the given number of processes exist at any time.
    workers = processes - 1
    own = tasks[workers::processes] if workers else tasks
    shared = [task for task in tasks if not any(task is mine for mine in own)]
    finished = []
    if shared:
        with multiprocessing.get_context("fork").Pool(workers) as pool:
            waiting = pool.map_async(run_task, shared, chunksize=1)
            finished = [run_task(task) for task in own]
            finished += waiting.get()
    else:
        finished = [run_task(task) for task in own]

    parts = []
    for task, result in finished:
        numbers, angle, pitch, motion = task[:4]
        amplitude, seed = task[7:9]
        part = {"map": numbers, "angle": np.round(angle, 1), "pitch": pitch,
                "motion": np.full(len(angle), motion)}
        if amplitude is not None:
            part["amplitude"] = amplitude
            part["seed"] = seed
        part.update(result)
        parts.append(part)
    return {key: np.concatenate([part[key] for part in parts]) for key in parts[0]}


def select(table, members):
    return {key: values[members] for key, values in table.items()}


def summarize(table, keys):
    """Totals and worst figures of a sweep, one row per value of the keys."""
    columns = np.stack([table[key].astype(float) for key in keys], 1)
    groups, inverse = np.unique(columns, axis=0, return_inverse=True)
    inverse = inverse.ravel()
    rows = []
    for number, group in enumerate(groups):
        part = select(table, inverse == number)
        row = {}
        for key, value in zip(keys, group):
            row[key] = MAP_NAMES[int(value)] if key == "map" else (round(value, 3))
        dropping = part["drops"] > 0
        row.update({
            "cases": len(part["drops"]),
            "drops": int(part["drops"].sum()),
            "cases_with_drops": int(dropping.sum()),
            "worst_angle": float(part["angle"][np.argmax(part["drops"])]) if dropping.any() else "",
            "pending_closes": int(part["pending_closes"].sum()),
            "cases_with_pending": int((part["pending_closes"] > 0).sum()),
            "longest_readout": int(part["longest_readout"].max()),
            "peak_queue": int(part["peak_queue"].max()),
            "outside": int(part["outside"].sum()),
        })
        rows.append(row)
    return rows


def save_table(path, table):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    np.savez_compressed(path, **table)


def write_csv(path, rows, columns, command="model/queue_model.py"):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w", newline="") as handle:
        handle.write("# generated by %s\n" % command)
        writer = csv.DictWriter(handle, fieldnames=columns, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(rows)


def print_table(rows, columns):
    widths = [max(len(column), *(len(str(row[column])) for row in rows)) for column in columns]
    print("  ".join(column.rjust(width) for column, width in zip(columns, widths)))
    for row in rows:
        print("  ".join(str(row[column]).rjust(width) for column, width in zip(columns, widths)))


# Runs that must fail

def failure_runs(chosen, spots):
    # At pitch 1.3 and 90 degrees four of ten spots (six of sixteen) share y mod 4,
    # so with the singular matrix one bank gets an operation in every cycle.
    first = matrix_label(FIRST_MATRIX)
    runs = [
        (first, 90.0, 1.3, 0.25, False, 2048),
        (chosen, 90.0, 1.3, 0.25, False, 2048),
        (first, 90.0, 1.3, 0.25, True, 2048),
        (first, 90.0, 1.3, 0.0, False, 1024),
        (chosen, 90.0, 1.3, 0.0, False, 1024),
        ("linear3", 45.0, 1.414, 0.05, False, 1920),
        (chosen, 45.0, 1.414, 0.05, False, 1920),
        ("linear3", 45.0, 1.414, 0.05, True, 1920),
    ]
    rows = []
    for name, angle, pitch, motion, combine, frames in runs:
        number = np.array([map_number(name)])
        result = simulate(MAP_TABLES[number], np.zeros(1, dtype=np.int64), np.array([angle]),
                          np.array([pitch]), np.array([motion]), frames, combine, spots=spots)
        row = {"map": name, "angle": angle, "pitch": pitch, "motion": motion,
               "combining": "yes" if combine else "no", "frames": frames}
        for key in ("ops", "drops", "closes", "pending_closes", "outside", "readouts", "longest_readout",
                    "unfinished_readout", "peak_queue"):
            row[key] = int(result[key][0])
        rows.append(row)

    # The first map must starve readout and (x + 3y) mod 8 must drop
    starved = rows[0]["longest_readout"] > 2 * BEATS and rows[3]["readouts"] == 0 and rows[3]["unfinished_readout"]
    dropped = rows[5]["drops"] > 0
    return rows, starved and dropped


# Encoder jitter

def jitter_failure_run(spots):
    # (x + 7y) mod 8 puts every cell of a 45 degree diagonal into one bank, so
    # jitter that defeats combining must overload it at any spot count.
    case = ("linear7", 45.0, 1.414, 0.05, QUICK_JITTER_AMPLITUDE, JITTER_SEEDS[0])
    result, _ = trace_case(*case, spots=spots, record=False)
    row = dict(zip(("map", "angle", "pitch", "motion", "amplitude", "seed"), case))
    row.update({key: int(result[key][0]) for key in ("ops", "drops", "peak_queue")})
    return row, row["drops"] > 0


def trace_case(name, angle, pitch, motion, amplitude, seed, spots=SPOTS, start=HEAD_START, record=True):
    trace = {"samples": [], "cycles": []} if record else None
    number = np.array([map_number(name)])
    result = simulate(MAP_TABLES[number], np.zeros(1, dtype=np.int64), np.array([angle]), np.array([pitch]),
                      np.array([motion]), frames_for(motion), True, start, spots,
                      np.array([amplitude]), np.array([seed]), trace)
    return result, trace


def describe_drops(trace, lookback=2):
    """First drop of a traced case with the operations that reached its bank just before."""
    dropping = [row for row in trace["cycles"] if any(int(value) for value in row["drops"].split())]
    if not dropping:
        return []
    first = dropping[0]
    bank = next(index for index, value in enumerate(first["drops"].split()) if int(value))
    lines = ["drops in %d cycles, frames %s" % (len(dropping), " ".join(str(row["frame"]) for row in dropping)),
             "first drop: cycle %d (frame %d), bank %d, levels at the start of the cycle %s"
             % (first["cycle"], first["frame"], bank, first["levels"])]
    for frame in range(first["frame"] - lookback, first["frame"] + 1):
        samples = [row for row in trace["samples"] if row["frame"] == frame]
        if not samples:
            continue
        sent = ["s%d (%d, %d) c%d" % (row["spot"], row["sent_x"], row["sent_y"], row["sent_cycle"])
                for row in samples if row["sent_bank"] == bank]
        lines.append("frame %d, jitter (%+.3f, %+.3f), origin (%d, %d), to bank %d: %s"
                     % (frame, samples[0]["jitter_x"], samples[0]["jitter_y"], samples[0]["origin_x"],
                        samples[0]["origin_y"], bank, ", ".join(sent) or "none"))
    return lines


def summarize_jitter(table, keys=("map", "amplitude", "motion")):
    columns = np.stack([table[key].astype(float) for key in keys], 1)
    groups, inverse = np.unique(columns, axis=0, return_inverse=True)
    inverse = inverse.ravel()
    rows = []
    for number, group in enumerate(groups):
        part = select(table, inverse == number)
        row = {key: MAP_NAMES[int(value)] if key == "map" else round(value, 3) for key, value in zip(keys, group)}
        seeds = np.unique(part["seed"])
        worst = np.lexsort((-part["peak_queue"], -part["drops"]))[0]
        row.update({
            "seeds": " ".join(str(int(seed)) for seed in seeds),
            "cases": len(part["drops"]),
            "ops": int(part["ops"].sum()),
            "drops": int(part["drops"].sum()),
            "cases_with_drops": int((part["drops"] > 0).sum()),
            "peak_queue": int(part["peak_queue"].max()),
            "peak_by_seed": "/".join(str(int(part["peak_queue"][part["seed"] == seed].max())) for seed in seeds),
            "cases_full": int((part["peak_queue"] >= QUEUE_DEPTH).sum()),
            "worst_angle": float(part["angle"][worst]),
            "worst_pitch": float(part["pitch"][worst]),
            "worst_seed": int(part["seed"][worst]),
            "worst_drops": int(part["drops"][worst]),
            "pending_closes": int(part["pending_closes"].sum()),
            "outside": int(part["outside"].sum()),
        })
        rows.append(row)
    return rows


def jitter_sweep(names, angles, amplitudes, seeds, motions, processes, spots):
    return run_sweep(names, angles, PITCHES, motions, True, processes, spots, amplitudes=amplitudes, seeds=seeds)


def show_worst_jitter_case(rows, spots, scratch=None):
    """Trace the case with the most drops of each map that drops."""
    for name in sorted({row["map"] for row in rows if row["drops"]}):
        worst = max((row for row in rows if row["map"] == name),
                    key=lambda row: (row["worst_drops"], row["peak_queue"]))
        case = (name, worst["worst_angle"], worst["worst_pitch"], worst["motion"], worst["amplitude"],
                worst["worst_seed"])
        result, trace = trace_case(*case, spots=spots)
        print("Worst case of %s: angle %.1f, pitch %.3f, motion %.2f, amplitude %.2f, seed %d, head start %s, "
              "%d frames, %d drops, peak %d" % (case + (HEAD_START, frames_for(case[3]), int(result["drops"][0]),
                                                        int(result["peak_queue"][0]))))
        for line in describe_drops(trace):
            print("  " + line)
        if scratch:
            title = "the jitter sweep, case of %s at angle %s, pitch %s, motion %s, amplitude %s, seed %s" % case
            write_csv(os.path.join(scratch, "jitter_trace_%s.csv" % name), trace["samples"],
                      list(trace["samples"][0]), title)
            write_csv(os.path.join(scratch, "jitter_cycles_%s.csv" % name), trace["cycles"],
                      list(trace["cycles"][0]), title)
        print()


# Ranking

def rank_rows(combined, uncombined):
    """Order maps by drops with and without combining, then by queue margin and gate count."""
    rows = summarize(combined, ("map",))
    extra = {row["map"]: row for row in summarize(uncombined, ("map",))}
    slow = {row["map"]: row for row in summarize(select(combined, combined["motion"] <= 0.1), ("map",))}
    for row in rows:
        label = row["map"]
        row["equation"] = map_equation(label)
        row["xor_terms"] = sum(bin(int(digit)).count("1") for digit in label[1:] if digit.isdigit())
        row["drops_uncombined"] = extra[label]["drops"]
        row["peak_queue_uncombined"] = extra[label]["peak_queue"]
        row["peak_queue_either"] = max(row["peak_queue"], row["peak_queue_uncombined"])
        row["longest_readout_slow"] = slow[label]["longest_readout"]
    rows.sort(key=lambda row: (row["drops"], row["drops_uncombined"], row["peak_queue_either"],
                               row["peak_queue"], row["xor_terms"], row["longest_readout_slow"], row["map"]))
    return rows


def sweep_both(names, angles, processes, spots):
    combined = run_sweep(names, angles, PITCHES, MOTIONS, True, processes, spots)
    uncombined = run_sweep(names, angles, PITCHES, FAST_MOTIONS, False, processes, spots)
    return combined, uncombined


# Window period

def sweep_limits(table):
    """Head travel per window and the fastest motion that an unloaded readout can follow."""
    slow = select(table, table["motion"] == SLOWEST_MOTION)
    rows = []
    for pitch in (PITCHES[0], PITCHES[-1]):
        travel_by_angle = {}
        for angle in np.unique(slow["angle"]):
            case = select(slow, (slow["pitch"] == pitch) & (slow["angle"] == angle))
            travel_by_angle[float(angle)] = case["shortest_period"][0] / CYCLES_PER_FRAME * SLOWEST_MOTION
        worst = min(travel_by_angle, key=travel_by_angle.get)
        for angle in sorted(set(LIMIT_ANGLES) | {worst}):
            travel = travel_by_angle[angle]
            here = select(table, (table["pitch"] == pitch) & (table["angle"] == angle))
            clean = [motion for motion in MOTIONS[1:]
                     if not here["pending_closes"][here["motion"] == motion].any()]
            rows.append({"pitch": pitch, "angle": angle, "worst": "yes" if angle == worst else "",
                         "travel_cells": round(travel, 2),
                         "fastest_motion": round(travel * CYCLES_PER_FRAME / (BEATS + DRAIN_CYCLES), 3),
                         "fastest_swept_without_pending": max(clean) if clean else 0})
    return rows


# Main

RANK_COLUMNS = ["map", "equation", "drops", "cases_with_drops", "drops_uncombined", "peak_queue_either",
                "peak_queue", "peak_queue_uncombined", "xor_terms", "longest_readout_slow", "pending_closes"]
MOTION_COLUMNS = ["motion", "cases", "drops", "cases_with_drops", "worst_angle", "peak_queue",
                  "pending_closes", "cases_with_pending", "longest_readout", "outside"]
PITCH_COLUMNS = ["pitch", "motion", "drops", "cases_with_drops", "worst_angle", "peak_queue",
                 "pending_closes", "cases_with_pending", "longest_readout", "outside"]
FAILURE_COLUMNS = ["map", "angle", "pitch", "motion", "combining", "frames", "ops", "drops", "closes",
                   "pending_closes", "outside", "readouts", "longest_readout", "unfinished_readout", "peak_queue"]
LIMIT_COLUMNS = ["pitch", "angle", "worst", "travel_cells", "fastest_motion",
                 "fastest_swept_without_pending"]
JITTER_COLUMNS = ["map", "amplitude", "motion", "seeds", "cases", "ops", "drops", "cases_with_drops", "peak_queue",
                  "peak_by_seed", "cases_full", "worst_angle", "worst_pitch", "worst_seed", "worst_drops",
                  "pending_closes", "outside"]
JITTER_FAILURE_COLUMNS = ["map", "angle", "pitch", "motion", "amplitude", "seed", "ops", "drops", "peak_queue"]
CASE_COLUMNS = ["angle", "pitch", "motion", "ops", "drops", "pending_closes", "longest_readout",
                "peak_queue", "outside", "closes", "shortest_period"]


def show_failures(checked, spots):
    rows, seen = failure_runs(checked, spots)
    print("Failure runs")
    print_table(rows, FAILURE_COLUMNS)
    print()
    return rows, seen


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Bank queue model of the swath banks")
    parser.add_argument("--quick", action="store_true", help="5 degree sweep of one map and the failure runs")
    parser.add_argument("--map", help="map checked, a matrix label, linear3 or linear7 (default: %s in quick mode, "
                        "the best of the sweep otherwise)" % matrix_label(CHOSEN_MATRIX))
    parser.add_argument("--spots", type=int, default=SPOTS,
                        help="spots in the line (default %(default)s, the block's spot count)")
    parser.add_argument("--processes", type=int, default=4, help="processes, the calling one included (at most %d)"
                        % MAX_PROCESSES)
    parser.add_argument("--shortlist", type=int, default=10, help="maps taken to the 0.1 degree sweep")
    parser.add_argument("--jitter-only", action="store_true",
                        help="encoder jitter sweep of the maps given by --maps, with combining")
    parser.add_argument("--maps", nargs="+", help="maps of the jitter sweep (default: those of shortlist.csv)")
    parser.add_argument("--jitter", nargs="+", type=float, default=list(JITTER_AMPLITUDES),
                        help="jitter amplitudes in cells on each axis (default %(default)s)")
    parser.add_argument("--seeds", nargs="+", type=int, default=list(JITTER_SEEDS),
                        help="jitter seeds (default %(default)s)")
    parser.add_argument("--motions", nargs="+", type=float, default=list(JITTER_MOTIONS),
                        help="motions of the jitter sweep in cells per frame (default %(default)s)")
    parser.add_argument("--angle-step", type=float, default=0.1, help="angle step of the jitter sweep in degrees")
    parser.add_argument("--output", default="jitter", help="name of the jitter sweep's CSV file")
    parser.add_argument("--results", default=os.path.join(root, "model", "results"))
    parser.add_argument("--scratch", default=os.path.join(root, "build", "queue_model"))
    args = parser.parse_args()
    args.processes = max(1, min(args.processes, MAX_PROCESSES))
    if not 1 <= args.spots <= LANES:
        parser.error("--spots must be 1 to %d" % LANES)

    build_maps()
    if args.map is not None and args.map not in MAP_NAMES:
        parser.error("unknown map %s" % args.map)
    if any(not 0 < amplitude <= 1 for amplitude in args.jitter):
        parser.error("--jitter amplitudes must be above 0 and at most 1 cell")
    began = time.time()

    if args.jitter_only:
        names = args.maps
        if not names:
            with open(os.path.join(args.results, "shortlist.csv")) as handle:
                names = [row["map"] for row in csv.DictReader(line for line in handle if not line.startswith("#"))]
        unknown = [name for name in names if name not in MAP_NAMES]
        if unknown:
            parser.error("unknown map %s" % " ".join(unknown))
        checked_map = args.map or matrix_label(CHOSEN_MATRIX)
        command = "python3 model/queue_model.py --jitter-only --spots %d --maps %s --jitter %s --seeds %s " \
                  "--motions %s --angle-step %g" % (
                      args.spots, " ".join(names), " ".join("%g" % value for value in args.jitter),
                      " ".join(str(seed) for seed in args.seeds), " ".join("%g" % value for value in args.motions),
                      args.angle_step)
        if args.output != "jitter":
            command += " --output %s" % args.output
        jitter_row, failures_seen = jitter_failure_run(args.spots)
        print("Jitter run that must fail")
        print_table([jitter_row], JITTER_FAILURE_COLUMNS)
        print()
        angles = np.round(np.arange(0.0, 360.0 - EPSILON, args.angle_step), 1)
        table = jitter_sweep(names, angles, args.jitter, args.seeds, args.motions, args.processes, args.spots)
        save_table(os.path.join(args.scratch, "%s.npz" % args.output), table)
        rows = summarize_jitter(table)
        elapsed = time.time() - began
        write_csv(os.path.join(args.results, "%s.csv" % args.output), rows, JITTER_COLUMNS,
                  "%s --processes %d (%.0f s)" % (command, args.processes, elapsed))
        print("Encoder jitter, %g degree steps, %d pitches (%.0f s)" % (args.angle_step, len(PITCHES), elapsed))
        print_table(rows, JITTER_COLUMNS)
        print()
        show_worst_jitter_case(rows, args.spots, args.scratch)
        drops = sum(row["drops"] for row in rows if row["map"] == checked_map)
        if checked_map not in names:
            print("note: the checked map %s is not in the sweep" % checked_map)
    elif args.quick:
        checked_map = args.map or matrix_label(CHOSEN_MATRIX)
        _, failures_seen = show_failures(checked_map, args.spots)
        checked, uncombined = sweep_both([checked_map], np.arange(0.0, 360.0, 5.0), args.processes, args.spots)
        by_motion = summarize(checked, ("motion",))
        print("Map %s, 5 degree sweep (%.0f s)" % (checked_map, time.time() - began))
        print_table(by_motion, MOTION_COLUMNS)
        print()
        plain = summarize(uncombined, ("motion",))
        print("Without combining")
        print_table(plain, MOTION_COLUMNS)
        print()
        drops = sum(row["drops"] for row in by_motion + plain)

        # Encoder jitter
        jitter_row, jitter_seen = jitter_failure_run(args.spots)
        failures_seen = failures_seen and jitter_seen
        print("Jitter run that must fail")
        print_table([jitter_row], JITTER_FAILURE_COLUMNS)
        print()
        table = jitter_sweep([checked_map], np.arange(0.0, 360.0, 5.0), [QUICK_JITTER_AMPLITUDE], JITTER_SEEDS,
                             JITTER_MOTIONS, args.processes, args.spots)
        rows = summarize_jitter(table)
        for case in JITTER_CASES:
            result, _ = trace_case(checked_map, *case, spots=args.spots, record=False)
            rows.append({"map": checked_map, "amplitude": case[3], "motion": case[2], "seeds": case[4],
                         "cases": 1, "ops": int(result["ops"][0]), "drops": int(result["drops"][0]),
                         "cases_with_drops": int(result["drops"][0] > 0), "peak_queue": int(result["peak_queue"][0]),
                         "peak_by_seed": int(result["peak_queue"][0]),
                         "cases_full": int(result["peak_queue"][0] >= QUEUE_DEPTH), "worst_angle": case[0],
                         "worst_pitch": case[1], "worst_seed": case[4], "worst_drops": int(result["drops"][0]),
                         "pending_closes": int(result["pending_closes"][0]), "outside": int(result["outside"][0])})
        print("Encoder jitter, 5 degree sweep and the worst cases of the 0.1 degree sweep (%.0f s)"
              % (time.time() - began))
        print_table(rows, JITTER_COLUMNS)
        print()
        drops += sum(row["drops"] for row in rows)
    else:
        # Options that change the results go into the CSV headers
        command = "python3 model/queue_model.py --spots %d" % args.spots
        if args.shortlist != 10:
            command += " --shortlist %d" % args.shortlist
        if args.map:
            command += " --map %s" % args.map

        # Coarse sweep of every invertible matrix
        candidates = [matrix_label(rows) for rows in invertible_matrices()]
        combined, uncombined = sweep_both(candidates, np.arange(0.0, 360.0, 1.0), args.processes, args.spots)
        save_table(os.path.join(args.scratch, "coarse.npz"), combined)
        save_table(os.path.join(args.scratch, "coarse_uncombined.npz"), uncombined)
        coarse_rows = rank_rows(combined, uncombined)
        write_csv(os.path.join(args.results, "coarse.csv"), coarse_rows, RANK_COLUMNS, command)
        print("Coarse sweep of %d maps, best ten (%.0f s)" % (len(coarse_rows), time.time() - began))
        print_table(coarse_rows[:10], RANK_COLUMNS)
        print()

        # Fine sweep of the shortlist
        shortlist = [row["map"] for row in coarse_rows[:args.shortlist]]
        for extra in (matrix_label(CHOSEN_MATRIX), matrix_label(RELEASE_2_0_MATRIX), matrix_label(EARLIER_MATRIX),
                      args.map):
            if extra and extra not in shortlist:
                shortlist.append(extra)
        fine_angles = np.round(np.arange(0, 3600) * 0.1, 1)
        combined, uncombined = sweep_both(shortlist, fine_angles, args.processes, args.spots)
        save_table(os.path.join(args.scratch, "fine.npz"), combined)
        save_table(os.path.join(args.scratch, "fine_uncombined.npz"), uncombined)
        fine_rows = rank_rows(combined, uncombined)
        write_csv(os.path.join(args.results, "shortlist.csv"), fine_rows, RANK_COLUMNS, command)
        print("Shortlist, 0.1 degree sweep (%.0f s)" % (time.time() - began))
        print_table(fine_rows, RANK_COLUMNS)
        print()
        checked_map = args.map or fine_rows[0]["map"]
        if fine_rows[0]["map"] != matrix_label(CHOSEN_MATRIX):
            print("note: %s ranks first, and CHOSEN_MATRIX is %s" % (fine_rows[0]["map"], matrix_label(CHOSEN_MATRIX)))

        # Checked map by pitch and motion
        failure_rows, failures_seen = show_failures(checked_map, args.spots)
        write_csv(os.path.join(args.results, "failures.csv"), failure_rows, FAILURE_COLUMNS, command)
        checked = select(combined, combined["map"] == map_number(checked_map))
        by_pitch = summarize(checked, ("pitch", "motion"))
        by_motion = summarize(checked, ("motion",))
        write_csv(os.path.join(args.results, "chosen.csv"), by_pitch, PITCH_COLUMNS, command)
        write_csv(os.path.join(args.scratch, "chosen_cases.csv"),
                  [dict(zip(CASE_COLUMNS, values)) for values in zip(*(checked[key] for key in CASE_COLUMNS))],
                  CASE_COLUMNS)
        limit_rows = sweep_limits(checked)
        write_csv(os.path.join(args.results, "sweep_limit.csv"), limit_rows, LIMIT_COLUMNS, command)
        print("Window travel and sweep limit")
        print_table(limit_rows, LIMIT_COLUMNS)
        print()
        print("Map %s by motion" % checked_map)
        print_table(by_motion, MOTION_COLUMNS)
        print()
        plain = summarize(select(uncombined, uncombined["map"] == map_number(checked_map)), ("motion",))
        print("Without combining")
        print_table(plain, MOTION_COLUMNS)
        print()
        drops = sum(row["drops"] for row in by_pitch + plain)

        # Other start positions of the head
        for start in EXTRA_STARTS:
            moved = run_sweep([checked_map], np.arange(0.0, 360.0, 1.0), PITCHES, MOTIONS, True, args.processes,
                              args.spots, start)
            row = summarize(moved, ("map",))[0]
            print("head start %s: drops %d, peak queue %d" % (start, row["drops"], row["peak_queue"]))
            drops += row["drops"]

    print("Map %s: %s" % (checked_map, map_equation(checked_map)))
    print("drops in the swept range: %d, failure runs seen to fail: %s, %.0f s"
          % (drops, "yes" if failures_seen else "no", time.time() - began))
    if drops or not failures_seen:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
