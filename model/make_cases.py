#!/usr/bin/env python3
# Alabaster-PCG test-case generator

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pcg_model as pcg  # noqa: E402

FULL_SCALE = 1 << 23
STEP_PERIOD = 6850
PROMPT = 2
SHORT_FIRST_BEAT = 200
SHORT_STEP_FIRST_BEAT = 2000
LONG_STALL = 8250
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# ---------------------------------------------------------------- dense float solve

def solve_dense(matrix, right):
    """Gaussian elimination with partial pivoting."""
    size = len(right)
    rows = [list(matrix[i]) + [right[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda i: abs(rows[i][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        head = rows[column]
        lead = head[column]
        for i in range(column + 1, size):
            factor = rows[i][column] / lead
            if factor:
                row = rows[i]
                rows[i] = row[:column] + [a - factor * b for a, b in zip(row[column:], head[column:])]
    solution = [0.0] * size
    for i in range(size - 1, -1, -1):
        total = rows[i][size] - sum(rows[i][j] * solution[j] for j in range(i + 1, size))
        solution[i] = total / rows[i][i]
    return solution


def dense_matrix(circuit, state):
    base, deltas = pcg.matrix_of(circuit)
    values = pcg.coefficients_in(state, base, deltas)
    matrix = [[0.0] * pcg.NODES for _ in range(pcg.NODES)]
    for (row, column), value in values.items():
        matrix[row][column] = float(value)
    return matrix


def times_matrix(matrix, vector):
    return [sum(a * b for a, b in zip(row, vector) if a) for row in matrix]


# ---------------------------------------------------------------- network builder

class Network:
    """Circuit under construction, with the sources of its converter model."""

    def __init__(self, nodes, qshift, rng):
        self.circuit = pcg.Circuit(nodes=nodes)
        self.qshift = qshift
        self.rng = rng
        self.neighbours = [set() for _ in range(nodes)]
        self.norton = []
        self.capacitors = {}
        self.loads = []
        self.legs = []

    def line(self, a, b, conductance):
        self.circuit.branches.append((a, b, conductance))
        self.neighbours[a].add(b)
        self.neighbours[b].add(a)

    def ground(self, a, conductance):
        self.circuit.branches.append((a, None, conductance))

    def switch(self, number, a, b, delta):
        self.circuit.switches.append((number, a, b, delta))
        if b is not None:
            self.neighbours[a].add(b)
            self.neighbours[b].add(a)

    def capacitor(self, a, conductance):
        self.ground(a, conductance)
        self.capacitors[a] = self.capacitors.get(a, 0) + conductance

    def source(self, a, conductance, amplitude, phase, offset=0.0):
        self.ground(a, conductance)
        self.norton.append((a, conductance, amplitude, phase, offset))

    def load(self, a, conductance, current):
        self.ground(a, conductance)
        self.loads.append((a, current, self.rng.uniform(0, 2 * math.pi)))

    def lengths(self):
        return [1 + len(self.neighbours[node]) for node in range(self.circuit.nodes)] + \
               [1] * (pcg.NODES - self.circuit.nodes)

    def slots(self, lanes):
        _, entries = pcg.layout_rows(self.lengths(), lanes)
        return -(-entries // lanes)

    def fill(self, candidates, lanes, target, longest=8):
        """Add coupling branches until the packing takes exactly target slots."""
        self.rng.shuffle(candidates)
        for a, b, conductance in candidates:
            if self.slots(lanes) == target:
                return True
            if b in self.neighbours[a] or a == b:
                continue
            if len(self.neighbours[a]) + 1 >= longest or len(self.neighbours[b]) + 1 >= longest:
                continue
            self.neighbours[a].add(b)
            self.neighbours[b].add(a)
            if self.slots(lanes) > target:
                self.neighbours[a].discard(b)
                self.neighbours[b].discard(a)
                continue
            self.circuit.branches.append((a, b, conductance))
        return self.slots(lanes) == target

    def strengthen(self, smallest=4096):
        """Raise node shunts so that every diagonal starts at 2^12."""
        base, _ = pcg.matrix_of(self.circuit)
        for node in range(self.circuit.nodes):
            if base[(node, node)] < smallest:
                self.capacitor(node, smallest - base[(node, node)])

    # converter model
    def currents(self, step, previous):
        """Node currents in coefficient x LSB units at a step, from the last voltages."""
        currents = [0.0] * pcg.NODES
        angle = 2 * math.pi * 50 * 50e-6 * step
        for node, conductance, amplitude, phase, offset in self.norton:
            currents[node] += conductance * (offset + amplitude * math.sin(angle + phase))
        for node, conductance in self.capacitors.items():
            currents[node] += conductance * previous[node]
        for node, current, phase in self.loads:
            currents[node] -= current * (1 + 0.1 * math.sin(7 * angle + phase))
        return currents

    def sources(self, step, state, previous):
        """Packet sources b and the exact solution they lead to."""
        currents = self.currents(step, previous)
        b = [max(pcg.VALUE_MIN, min(pcg.VALUE_MAX, round(value / (1 << self.qshift))))
             for value in currents]
        matrix = dense_matrix(self.circuit, state)
        exact = solve_dense(matrix, [value * (1 << self.qshift) for value in b])
        return b, exact


def microgrid(seed, nodes, lanes, converters, target=None, qshift=13, dc=0.50, ac=0.30,
              stubs=0):
    """Feeders from a grid source, converters with legs as switches, loads to ground."""
    rng = random.Random(seed)
    net = Network(nodes, qshift, rng)
    buses = nodes - 4 * converters - stubs
    feeders = 4
    per_feeder = [(buses - 1) // feeders + (1 if f < (buses - 1) % feeders else 0)
                  for f in range(feeders)]
    hosts = set()
    order = []
    for f in range(feeders):
        for position in range(per_feeder[f]):
            order.append((f, position))
    stride = max(1, len(order) // converters)
    for index in range(converters):
        hosts.add(order[min(len(order) - 1, stride // 2 + stride * index)])
    taps = set(rng.sample([place for place in order if place not in hosts], stubs))

    # numbering follows the feeders, a converter's nodes right after its bus
    next_node = 1
    bus_nodes = [0]
    leg_number = 0
    switch_numbers = rng.sample(range(pcg.SWITCHES), 6 * converters)
    net.source(0, 6000, ac * FULL_SCALE, 0.0)
    net.capacitor(0, 1200)
    for f in range(feeders):
        previous = 0
        for position in range(per_feeder[f]):
            bus = next_node
            next_node += 1
            bus_nodes.append(bus)
            net.line(previous, bus, rng.randint(1500, 4500))
            net.capacitor(bus, rng.randint(600, 1600))
            if rng.random() < 0.5:
                net.load(bus, rng.randint(200, 900), rng.uniform(0.02, 0.06) * FULL_SCALE * 1000)
            previous = bus

            # a load on its own service line: a row of two entries
            if (f, position) in taps:
                stub = next_node
                next_node += 1
                net.line(bus, stub, 2000)
                net.load(stub, 1500, rng.uniform(0.02, 0.06) * FULL_SCALE * 1000)
                net.capacitor(stub, 800)
            if (f, position) in hosts:
                dc_node = next_node
                next_node += 1
                net.source(dc_node, 4000, 0.0, 0.0, offset=dc * FULL_SCALE)
                net.capacitor(dc_node, 2000)
                for _ in range(3):
                    leg = next_node
                    next_node += 1
                    net.ground(leg, 300)
                    net.line(leg, bus, 2500)
                    upper = switch_numbers[2 * leg_number]
                    lower = switch_numbers[2 * leg_number + 1]
                    net.switch(upper, dc_node, leg, 7000)
                    net.switch(lower, leg, None, 7000)
                    net.legs.append((upper, lower, dc_node))
                    leg_number += 1
    assert next_node == nodes, (next_node, nodes)

    # couplings between nearby buses
    if target is not None:
        candidates = []
        for i, a in enumerate(bus_nodes):
            for b in bus_nodes[i + 1: i + 14]:
                candidates.append((a, b, rng.randint(800, 2500)))
        if not net.fill(candidates, lanes, target):
            return None
    net.strengthen()

    # legs start in a random position
    state = 0
    for upper, lower, _ in net.legs:
        state |= 1 << (upper if rng.random() < 0.5 else lower)
    net.circuit.state = state
    return net


def toggle_legs(state, legs, rng, count):
    """Switch count legs over, each of another converter, as a PWM step does."""
    converters = sorted({converter for _, _, converter in legs})
    for converter in rng.sample(converters, count):
        upper, lower, _ = rng.choice([leg for leg in legs if leg[2] == converter])
        state ^= (1 << upper) | (1 << lower)
    return state


# ---------------------------------------------------------------- packets

def source_beats(state, b, rng=None):
    """Packet beats; with rng the ignored bits carry noise instead of sign extension."""
    beats = [state]
    for k in range(pcg.OUTPUT_BEATS):
        low, high = b[2 * k], b[2 * k + 1]
        if rng is None:
            word = pcg.pack_pair(low, high)
        else:
            word = (low & 0xFFFFFF) | rng.getrandbits(8) << 24 | (high & 0xFFFFFF) << 32 \
                   | rng.getrandbits(8) << 56
        beats.append(word)
    return beats


def noise_beats(rng, count=pcg.PACKET_BEATS):
    return [rng.getrandbits(64) for _ in range(count)]


def prompt(gap, beats, first_beat=pcg.FIRST_BEAT_RESET, **options):
    return pcg.Stimulus(gap=gap, start=PROMPT, beats=beats, tlast=len(beats) - 1,
                        first_beat=first_beat, **options)


# ---------------------------------------------------------------- cases

class Case:
    def __init__(self, name, summary, network, settings, x0):
        self.name = name
        self.summary = summary
        self.network = network
        self.settings = settings
        self.x0 = x0
        self.stimuli = []
        self.notes = []
        self.image = None
        self.expected = None

    def run(self, lanes):
        self.image = pcg.load_model(self.network.circuit, lanes, [round(v) for v in self.x0])
        self.expected = pcg.simulate(self.image, self.settings, self.stimuli)
        return self.expected


def initial_voltages(network, state, step=-1):
    """Settled voltages before the first step, and the sources that hold them."""
    previous = [0.0] * pcg.NODES
    for _ in range(3):
        b, previous = network.sources(step, state, previous)
    return b, previous


def check_range(values, limit=0.9):
    return max(abs(v) for v in values) < limit * FULL_SCALE


def plant_steps(network, states, previous):
    """Sources of consecutive steps from the converter model."""
    sequence = []
    for index, state in enumerate(states):
        b, exact = network.sources(index, state, previous)
        if not (check_range(b) and check_range(exact)):
            raise ValueError(f"{index}: sources or solution out of range")
        sequence.append((b, exact))
        previous = exact
    return sequence


def two_start_slots(network, lanes):
    """Slots where one row starts in lane 0 and another after this slot's row end."""
    rows, _ = pcg.layout_rows(network.lengths(), lanes)
    count = 0
    for row in rows:
        start = row["diagonal"]
        if start % lanes == 0 and row["last"] // lanes == start // lanes and \
                row["last"] % lanes < lanes - 1:
            count += 1
    return count


def workload(lanes):
    # first seed whose couplings fill the banks exactly, with two row starts in some slots
    for seed in range(100, 300):
        network = microgrid(seed, 128, lanes, converters=6, target=pcg.SLOTS, stubs=8)
        if network is not None and two_start_slots(network, lanes) >= 3:
            break
    else:
        raise ValueError("no seed fills the banks")
    rng = random.Random(seed + 1)
    toggles = [2, 3, 1, 0, 4, 2, 0, 3, 1, 2]
    states = [network.circuit.state]
    for count in toggles:
        states.append(toggle_legs(states[-1], network.legs, rng, count))
    _, initial = initial_voltages(network, states[0])
    sequence = plant_steps(network, states[1:], initial)

    # smallest threshold that lets some steps converge while most run eight
    chosen = None
    for power in range(4, 44):
        for mantissa in (4, 5, 6, 7):
            thresh = mantissa << (power - 2)
            case = Case("workload", "", network, pcg.Settings(13, 8, thresh), initial)
            case.stimuli = [prompt(STEP_PERIOD, source_beats(state, b))
                            for state, (b, _) in zip(states[1:], sequence)]
            case.stimuli[-1].gap = 0
            results = [item.result for item in case.run(lanes)]
            eights = sum(result.iterations == 8 for result in results)
            early = sum(result.converged and result.iterations < 8 for result in results)
            if early >= 2 and eights >= 6:
                chosen = case
                break
        if chosen:
            break
    if chosen is None:
        raise ValueError("no threshold gives the workload's mix of iteration counts")
    case = chosen
    case.summary = (
        "Sustained workload: a 128-node converter and microgrid model at the largest fill, "
        f"{len(toggles)} back-to-back steps {STEP_PERIOD} cycles apart, packets at S = 2, "
        "converter legs switching in most steps, F = 6400. THRESH is the smallest value "
        "at which some steps converge before the iteration limit while most run eight.")
    case.notes.append(f"network seed {seed}, six converters (18 legs, 36 switches), four feeders, "
                      f"eight loads on service lines (rows of two entries), "
                      f"{two_start_slots(network, lanes)} slots with two row starts")
    return case


def patch_max(lanes):
    count = 64 if lanes == 4 else 48
    rng = random.Random(300 + lanes)
    network = Network(128, 13, rng)
    side = 64

    # two parallel feeders tied by breakers
    for half in (0, side):
        network.source(half, 6000, 0.3 * FULL_SCALE, 0.0 if half == 0 else 2.1)
        for k in range(side):
            node = half + k
            network.capacitor(node, rng.randint(600, 1400))
            if k:
                network.line(node - 1, node, rng.randint(1500, 4500))
    ties = sorted(rng.sample(range(side), count))
    numbers = rng.sample(range(pcg.SWITCHES), count)
    for number, k in zip(numbers, ties):
        network.switch(number, k, side + k, rng.randint(3000, 6000))
    candidates = [(a, a + d, rng.randint(800, 2000)) for half in (0, side)
                  for a in range(half, half + side) for d in (2, 3) if a + d < half + side]
    rng.shuffle(candidates)
    for a, b, conductance in candidates[:40]:
        if len(network.neighbours[a]) < 6 and len(network.neighbours[b]) < 6:
            network.line(a, b, conductance)
    network.strengthen()
    state = 0
    for number in numbers:
        state |= (1 << number) if rng.random() < 0.5 else 0
    network.circuit.state = state
    every = sum(1 << number for number in numbers)

    # step 0 repeats the sources of the loaded solution, so it converges at the warm start
    states = [state ^ every, state, state ^ sum(1 << n for n in numbers[::2])]
    settled, initial = initial_voltages(network, state)
    sequence = [(settled, initial)] + plant_steps(network, states, initial)
    states = [state] + states
    case = Case("patch_max", "", network, pcg.Settings(13, 8, 1 << 14), initial)
    case.stimuli = [prompt(STEP_PERIOD, source_beats(s, b)) for s, (b, _) in zip(states, sequence)]
    case.stimuli[-1].gap = 0
    case.summary = (
        f"Largest switch set: {count} two-node breakers ({4 * count} patch entries, "
        f"{4 * count // lanes} per lane, every patch word in use). Step 0 changes nothing "
        "and repeats the sources of the loaded solution, so it converges at the warm start "
        "(rule 3); step 1 changes every switch (some close, some open), step 2 changes every one "
        "back, step 3 changes half of them.")
    return case


def full_scale(lanes):
    nodes = 120
    rng = random.Random(400 + lanes)
    qshift = 15
    network = Network(nodes, qshift, rng)
    half = nodes // 2

    # two meshed regions, each a chain with cross ties
    for start in (0, half):
        for k in range(half):
            node = start + k
            network.ground(node, rng.randint(1500, 2500))
            if k:
                network.line(node - 1, node, rng.randint(3000, 5000))
            if k >= 5 and k % 3 == 0:
                network.line(node - 5, node, rng.randint(1000, 2000))
    heavy = rng.sample(range(nodes), 6)
    for node in heavy:
        network.ground(node, 60000)
    ties = rng.sample(range(half), 8)
    for number, k in enumerate(ties):
        network.switch(number * 7, k, half + k, 30000)
    network.circuit.state = 0
    closed = sum(1 << (number * 7) for number in range(len(ties)))

    # moderate sources from a target solution, then full scale
    target = [0.3 * FULL_SCALE * math.sin(0.21 * i) for i in range(nodes)] + [0.0] * (pcg.NODES - nodes)
    matrix = dense_matrix(network.circuit, 0)
    moderate = [round(v / (1 << qshift)) for v in times_matrix(matrix, target)]
    extreme = [pcg.VALUE_MAX if i < half else pcg.VALUE_MIN for i in range(nodes)] + \
              [0] * (pcg.NODES - nodes)
    alternating = [pcg.VALUE_MAX if i % 2 == 0 else pcg.VALUE_MIN for i in range(nodes)] + \
                  [0] * (pcg.NODES - nodes)
    plan = [(0, moderate), (0, extreme), (closed, extreme), (closed, alternating), (0, moderate)]
    case = Case("full_scale", "", network, pcg.Settings(qshift, 8, 1 << 12), [0.0] * pcg.NODES)
    case.stimuli = [prompt(STEP_PERIOD, source_beats(state, b)) for state, b in plan]
    case.stimuli[-1].gap = 0
    case.summary = (
        f"Saturation: {nodes} nodes and {pcg.NODES - nodes} pad rows, QSHIFT = 15, six heavy "
        "nodes whose products saturate q. Step 0 has moderate sources; step 1 puts "
        "+full scale on one region and -full scale on the other; step 2 closes eight "
        "breakers across the two regions; step 3 alternates the signs node by node; "
        "step 4 opens the breakers and returns to the moderate sources. r.z and p.q reach "
        "close to 2^46, so a dot product narrower than 48 bits would wrap.")
    return case


def parity(lanes):
    seed = 500
    network = microgrid(seed, 128, lanes, converters=4)
    rng = random.Random(seed + 1)
    first_beats = [6400, 3234, 3842, 4450, 6400]
    states = [network.circuit.state]
    for _ in first_beats:
        states.append(toggle_legs(states[-1], network.legs, rng, 3))
    _, initial = initial_voltages(network, states[0])
    sequence = plant_steps(network, states[1:], initial)
    case = Case("parity", "", network, pcg.Settings(13, 8, 0), initial)
    for first_beat, state, (b, _) in zip(first_beats, states[1:], sequence):
        case.stimuli.append(prompt(first_beat + 400, source_beats(state, b), first_beat))
    case.stimuli[-1].gap = 0
    case.summary = (
        "Iteration parity: THRESH = 0 and the first-beat time cuts the solve after 8, 3, "
        "4, 5 and 8 iterations, so each step starts after a step that ended on an even or "
        "an odd iteration, with the last alpha in store-B slot 0 or 1. Iteration 0 must "
        "not apply the previous step's alpha.")
    return case


def late(lanes):
    seed = 600
    network = microgrid(seed, 112, lanes, converters=4)
    rng = random.Random(seed + 1)
    states = [network.circuit.state]
    for _ in range(6):
        states.append(toggle_legs(states[-1], network.legs, rng, 2))
    more = random.Random(seed + 2)
    for _ in range(2):
        states.append(toggle_legs(states[-1], network.legs, more, 2))
    _, initial = initial_voltages(network, states[0])
    sequence = plant_steps(network, states[1:], initial)
    beats = [source_beats(state, b, rng) for state, (b, _) in zip(states[1:], sequence)]
    deadline = pcg.FIRST_BEAT_RESET - pcg.PREFETCH
    walk_end = PROMPT + pcg.PACKET_BEATS - 1 + pcg.T_PATCH
    case = Case("late", "", network, pcg.Settings(13, 8, 1 << 10), initial)
    case.stimuli = [
        prompt(STEP_PERIOD, beats[0]),
        pcg.Stimulus(STEP_PERIOD, deadline - 30, beats[1], 64),
        pcg.Stimulus(STEP_PERIOD, 5936, beats[2], 64),
        pcg.Stimulus(STEP_PERIOD, pcg.FIRST_BEAT_RESET + 20, beats[3], 64),
        pcg.Stimulus(1000, PROMPT, beats[4], 64, first_beat=pcg.FIRST_BEAT_MIN),
        prompt(walk_end + 1, beats[5], SHORT_FIRST_BEAT),
        pcg.Stimulus(STEP_PERIOD, PROMPT + 1, beats[6], 64),
        prompt(0, beats[7], stall=LONG_STALL),
    ]
    case.summary = (
        "Late input, 112 nodes and 16 pad rows. Step 0 is prompt. Step 1's packet starts "
        "30 cycles before D, so it is still arriving at F: late, dropped from where it "
        "stands, stored x streamed. Step 2's packet ends at L = 6000, in time for the "
        "switch changes but not for the warm start: applied, solve skipped. Step 3's "
        "packet starts after F: not begun by D, counted as a discard. Step 4 has the "
        "smallest first-beat time, F = 64, so its prompt packet is late. Step 5 has F = "
        "200: its prompt packet is applied but the warm start does not fit, and its patch "
        "walk outlasts its output, so the step is in progress until the walk ends by "
        "W = L + T_PATCH. Step 6 is strobed at the edge after W and must start; its packet "
        "starts one edge late, so L = 67 is odd. Step 7 is prompt and its output is held "
        "back for 8,250 cycles. Ignored bits of the source beats carry noise.")
    return case


def strobes(lanes):
    seed = 700
    network = microgrid(seed, 128, lanes, converters=5, qshift=12, dc=0.25, ac=0.15)
    rng = random.Random(seed + 1)
    states = [network.circuit.state]
    for _ in range(6):
        states.append(toggle_legs(states[-1], network.legs, rng, 2))
    _, initial = initial_voltages(network, states[0])
    sequence = plant_steps(network, states[1:], initial)
    beats = [source_beats(state, b, rng) for state, (b, _) in zip(states[1:], sequence)]
    refused = noise_beats(rng)
    early = source_beats(rng.getrandbits(64), [0] * pcg.NODES, rng)[:33]
    missing = source_beats(rng.getrandbits(64), [1000] * pcg.NODES, rng) + noise_beats(rng, 3)
    # steps after the malformed packets, from a generator of their own
    more = random.Random(seed + 3)
    for _ in range(4):
        states.append(toggle_legs(states[-1], network.legs, more, 2))
    sequence = plant_steps(network, states[1:], initial)
    beats += [source_beats(state, b, more) for state, (b, _) in zip(states[7:], sequence[6:])]
    unended = source_beats(more.getrandbits(64), [2000] * pcg.NODES, more)
    longer = source_beats(more.getrandbits(64), [3000] * pcg.NODES, more) + noise_beats(more, 5)
    case = Case("strobes", "", network, pcg.Settings(12, 8, 1 << 12), initial)
    case.stimuli = [
        prompt(STEP_PERIOD, beats[0], stall=700),
        prompt(STEP_PERIOD, refused),
        prompt(STEP_PERIOD, beats[1]),
        prompt(STEP_PERIOD, beats[2]),
        prompt(STEP_PERIOD, early),
        prompt(STEP_PERIOD, missing),
        prompt(STEP_PERIOD, beats[3]),
        pcg.Stimulus(2072, PROMPT, unended, None, first_beat=SHORT_STEP_FIRST_BEAT - 200),
        pcg.Stimulus(2268, 0, beats[6], 64, first_beat=SHORT_STEP_FIRST_BEAT),
        pcg.Stimulus(2268, 0, beats[7], 64, first_beat=SHORT_STEP_FIRST_BEAT),
        pcg.Stimulus(STEP_PERIOD, 0, beats[8], 64, first_beat=SHORT_STEP_FIRST_BEAT),
        prompt(STEP_PERIOD, longer),
        prompt(0, beats[9]),
    ]
    case.summary = (
        "Strobes and malformed packets, QSHIFT = 12. Step 0's output is held back for 700 "
        "cycles, so it is still in progress at the next strobe: that strobe is refused "
        "and its packet (noise) discarded. Steps 2 and 3 are clean and must use their own "
        "packets. Step 4's packet has tlast on beat 32, step 5's has no tlast on beat 64 "
        "and three more beats through a tlast: both set PACKET_ERROR, apply no switch "
        "change and stream the stored solution. Step 6 is clean. Step 7 has F = 1800 "
        "and steps 8 to 10 F = 2000. Step 7's packet has 65 beats and no tlast at all, and each of steps 8 "
        "to 10 is strobed after the step before it has ended, with its packet presented "
        "from edge 0: step 7 sets PACKET_ERROR, and steps 8 to 10 must use their own "
        "packets. Step 8's strobe ends the drop after step 7's packet, so its first beat is "
        "taken at edge 0 and L = 64. Step 11's packet has no tlast on beat 64 and five more beats through a "
        "tlast on beat 69, and step 12 is clean.")
    return case


def breakdown(lanes):
    nodes = 64
    qshift = 13
    for seed in range(800, 1000):
        rng = random.Random(seed)
        network = Network(nodes, qshift, rng)
        for k in range(nodes):
            network.ground(k, rng.randint(800, 1500))
            if k:
                network.line(k - 1, k, rng.randint(3000, 6000))
            if k >= 4 and k % 2 == 0:
                network.line(k - 4, k, rng.randint(1500, 3000))
        network.source(0, 6000, 0.3 * FULL_SCALE, 0.0)
        base, _ = pcg.matrix_of(network.circuit)
        weak = rng.sample(range(4, nodes - 4), 3)
        for number, node in enumerate(weak):
            # closing takes most of the node's conductance away
            network.switch(10 + 20 * number, node, None, -int(base[(node, node)] * 0.93))
        closed = sum(1 << (10 + 20 * number) for number in range(len(weak)))
        network.circuit.state = 0

        target = [0.25 * FULL_SCALE * math.cos(0.13 * i + rng.random()) for i in range(nodes)] + \
                 [0.0] * (pcg.NODES - nodes)
        healthy = dense_matrix(network.circuit, 0)
        broken = dense_matrix(network.circuit, closed)
        b0 = [round(v / (1 << qshift)) for v in times_matrix(healthy, target)]
        shifted = [v * 1.05 + 0.05 * FULL_SCALE * rng.uniform(-1, 1) if i < nodes else 0.0
                   for i, v in enumerate(target)]
        b1 = [round(v / (1 << qshift)) for v in times_matrix(broken, shifted)]
        x0 = solve_dense(healthy, [v * (1 << qshift) * 0.98 for v in b0])
        extreme = [(pcg.VALUE_MIN if i % 2 == 0 else pcg.VALUE_MAX) if i < nodes else 0
                   for i in range(pcg.NODES)]
        case = Case("breakdown", "", network, pcg.Settings(qshift, 8, 0), x0)
        case.stimuli = [
            prompt(STEP_PERIOD, source_beats(0, b0)),
            prompt(STEP_PERIOD, source_beats(closed, b1)),
            prompt(2000, source_beats(0, b0), first_beat=1500),
            prompt(2000, source_beats(0, extreme), first_beat=1500),
            prompt(0, source_beats(0, b0)),
        ]
        results = [item.result for item in case.run(lanes)]
        hit = results[1]
        if hit.breakdown and hit.iterations >= 2 and not hit.overflow and \
                not results[0].breakdown and not results[0].overflow and \
                results[2].iterations == 0 and not results[2].converged and \
                results[3].overflow and results[3].iterations == 0:
            break
    else:
        raise ValueError("no seed breaks down after the first iteration")
    case.summary = (
        f"Breakdown, {nodes} nodes and {pcg.NODES - nodes} pad rows. Three switches to "
        "ground with negative deltas take most of a node's conductance when they close, "
        "which leaves the diagonals positive but the matrix indefinite. Step 0 is "
        "healthy; step 1 closes them and p.q comes out non-positive after at least one "
        "iteration, so the flush must add nothing. Step 2 opens them with F = 1500: the "
        "warm start fits but no iteration does. Step 3 has the same F and sources at "
        "alternately the lowest and highest 24-bit value, so r saturates in pass R0 and "
        "nowhere earlier: the overflow is first seen after the warm product and must "
        "still be reported at the flush end. Step 4 is healthy again.")
    case.notes.append(f"search seed {seed}, weak nodes {sorted(weak)}")
    return case


def reload(lanes):
    seed = 900
    network = microgrid(seed, 96, lanes, converters=3, qshift=12, dc=0.25, ac=0.15)
    rng = random.Random(seed + 1)
    states = [network.circuit.state]
    for _ in range(3):
        states.append(toggle_legs(states[-1], network.legs, rng, 2))
    _, initial = initial_voltages(network, states[0])
    sequence = plant_steps(network, states[1:], initial)
    case = Case("reload", "", network, pcg.Settings(12, 6, 1 << 9), initial)
    case.stimuli = [prompt(STEP_PERIOD, source_beats(s, b)) for s, (b, _) in zip(states[1:], sequence)]
    case.stimuli[-1].gap = 0
    # the bench's reset may leave a packet being dropped at the first strobe
    case.stimuli[0].delay = 300
    case.summary = (
        "Model to load after a core reset: 96 nodes and 32 pad rows, QSHIFT = 12, "
        "ITER_LIMIT = 6, a nonzero switch state and solution. L of step 0 is not checked "
        "because the reset may leave beats to drop; the result does not depend on it.")
    return case


CASES = [workload, patch_max, full_scale, parity, late, strobes, breakdown, reload]


# ---------------------------------------------------------------- output

def flag_names(flags):
    names = ["converged", "skipped", "late", "packet error", "breakdown", "overflow",
             "refused", "output"]
    return ", ".join(name for bit, name in enumerate(names) if flags >> bit & 1) or "none"


def describe(case, lanes):
    fit = case.image.fit
    lines = [pcg.GENERATED, "", f"{case.name}, LANES = {lanes}", ""]
    lines += wrap(case.summary)
    lines += [""]
    lines += [f"Model: {case.network.circuit.nodes} nodes, {len(case.network.circuit.switches)} "
              f"switches, {fit.text()}."]
    settings = case.settings
    lines += [f"Settings: QSHIFT {settings.qshift}, ITER_LIMIT {settings.iter_limit}, "
              f"THRESH {settings.thresh}, initial switch state {case.image.switch_state:016X}."]
    lines += case.notes
    nodes = case.network.circuit.nodes
    rows = pcg.Solver(case.image, settings).rows()
    diagonals = [row[0][0] for row in rows[:nodes]]
    sources = [abs(v) for item in case.expected if item.result.started
               for v in pcg.packet_sources(item.stimulus.beats)[:nodes]]
    solution = [abs(v) for item in case.expected for v in item.result.output]
    lines += [f"Scale: diagonals {min(diagonals)} to {max(diagonals)} at the start, "
              f"|b| up to {max(sources, default=0)}, |x| up to {max(solution, default=0)}."]
    lines += ["", "step  gap    S     L      F     iterations  CYCLES  flags"]
    for index, item in enumerate(case.expected):
        stimulus, result = item.stimulus, item.result
        last = {pcg.NOT_ACCEPTED: "late", pcg.NOT_CHECKED: "-"}.get(item.last, str(item.last))
        cycles = "-" if item.cycles == pcg.CYCLES_NOT_CHECKED else str(item.cycles)
        lines.append(f"{index:<5} {stimulus.gap:<6} {stimulus.start:<5} {last:<6} "
                     f"{stimulus.first_beat:<5} {result.iterations:<11} {cycles:<7} "
                     f"{flag_names(result.flags())}")
    largest = max(item.result.largest_dot for item in case.expected)
    lines += ["", f"Largest r.z or |p.q| in the case: {largest} (2^{math.log2(max(largest, 1)):.1f})."]
    return "\n".join(lines) + "\n"


def wrap(text, width=78):
    lines, current = [], ""
    for word in text.split():
        if current and len(current) + 1 + len(word) > width:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    return lines + ([current] if current else [])


def check_case(case):
    """Refuse a case that misses what it is meant to cover."""
    results = [item.result for item in case.expected]
    iterations = [result.iterations for result in results]
    flags = [result.flags() for result in results]
    saturated = [index for index, result in enumerate(results) if result.overflow]
    fit = case.image.fit
    if case.name == "full_scale":
        largest = max(result.largest_dot for result in results)
        covered = saturated and largest >= 1 << 45
    elif case.name == "breakdown":
        covered = saturated == [3]
    else:
        covered = not saturated
    if case.name == "workload":
        covered &= fit.slots == pcg.SLOTS and len(results) >= 8
        covered &= iterations.count(8) > len(results) // 2 and min(iterations) < 8
        lengths = case.network.lengths()
        covered &= min(lengths) == 2 and max(lengths) == 8
        covered &= two_start_slots(case.network, fit.lanes) >= 3
    if case.name == "patch_max":
        covered &= fit.patch_use == [pcg.PATCH_WORDS] * fit.lanes
        covered &= iterations[0] == 0 and results[0].converged
    if case.name == "parity":
        covered &= all((a + b) % 2 == 1 for a, b in zip(iterations, iterations[1:]))
    if case.name == "late":
        late = [bool(value & pcg.FLAG_LATE) for value in flags]
        covered &= late == [False, True, True, True, True, True, False, False]
        covered &= case.expected[2].last != pcg.NOT_ACCEPTED and iterations[6] > 0
        covered &= results[5].skipped and case.expected[5].last != pcg.NOT_ACCEPTED
        covered &= case.expected[6].last % 2 == 1 and iterations[7] > 0
    if case.name == "strobes":
        covered &= [bool(value & pcg.FLAG_REFUSED) for value in flags].count(True) == 1
        errors = [index for index, value in enumerate(flags) if value & pcg.FLAG_PACKET_ERROR]
        covered &= errors == [4, 5, 7, 11]
        covered &= all(not results[index].skipped for index in (8, 9, 10, 12))
    if case.name == "breakdown":
        covered &= any(result.breakdown and result.iterations >= 2 for result in results)
        covered &= any(result.iterations == 0 and not result.skipped for result in results)
    if not covered:
        raise ValueError(f"{case.name}: the case misses what it is meant to cover "
                         f"(iterations {iterations}, saturated steps {saturated})")


def generate(lanes_list, root):
    for lanes in lanes_list:
        for builder in CASES:
            case = builder(lanes)
            if case.expected is None:
                case.run(lanes)
            check_case(case)
            folder = os.path.join(root, f"lanes{lanes}", case.name)
            os.makedirs(folder, exist_ok=True)
            pcg.write_load(os.path.join(folder, "load.hex"), pcg.load_writes(case.image, case.settings))
            pcg.write_steps(os.path.join(folder, "steps.hex"), case.expected)
            with open(os.path.join(folder, "case.txt"), "w") as handle:
                handle.write(describe(case, lanes))
            counts = " ".join(str(item.result.iterations) if item.result.started else "r"
                              for item in case.expected)
            print(f"lanes {lanes} {case.name:<11} {len(case.expected)} steps, iterations {counts}")


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of Alabaster-PCG.")
    parser.add_argument("--lanes", type=int, choices=pcg.LANE_COUNTS, action="append",
                        help="lane count (repeatable; default 3 and 4)")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"),
                        help="output folder (default tests/cases)")
    options = parser.parse_args()
    generate(options.lanes or list(pcg.LANE_COUNTS), options.out)


if __name__ == "__main__":
    main()
