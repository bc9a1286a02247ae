#!/usr/bin/env python3
# Alabaster-PCG model checks

import os
import random
import sys
import tempfile
from fractions import Fraction
from math import floor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import make_cases  # noqa: E402
import pcg_model as pcg  # noqa: E402

CASES = os.path.join(make_cases.ROOT, "tests", "cases")


def refusal(circuit, lanes):
    try:
        pcg.load_model(circuit, lanes)
    except pcg.LoadError as error:
        return str(error)
    return None


def exact_scale(m, k, v):
    value = floor(Fraction(m * v) * Fraction(2) ** k + Fraction(1, 2))
    return max(pcg.VALUE_MIN, min(pcg.VALUE_MAX, value)), value


def well_conditioned(lanes=4):
    network = make_cases.microgrid(2024, 128, lanes, converters=2, target=None)
    return network


# ---------------------------------------------------------------- loader

def test_refuses_too_many_slots():
    wide, _ = pcg.oversized_circuits()
    for lanes in pcg.LANE_COUNTS:
        message = refusal(wide, lanes)
        assert message and "slots" in message and "limit is 192" in message, message


def test_refuses_long_patch_list():
    _, crowded = pcg.oversized_circuits()
    for lanes in pcg.LANE_COUNTS:
        message = refusal(crowded, lanes)
        assert message and "patch words" in message and "per lane" in message, message


def test_check_fit_command():
    assert pcg.main(["--check-fit"]) == 0


def test_circuit_command():
    case = make_cases.late(4)
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "circuit.json")
        with open(path, "w") as handle:
            handle.write(case.network.circuit.to_json())
        output = os.path.join(folder, "load.hex")
        assert pcg.main(["--circuit", path, "--lanes", "4", "--load-out", output]) == 0
        writes = pcg.read_load(output)
        image, _ = pcg.image_from_writes(writes)
        direct = pcg.load_model(case.network.circuit, 4)
        assert image.banks == direct.banks and image.switch_state == direct.switch_state


def test_packing_rules():
    for lanes in pcg.LANE_COUNTS:
        case = make_cases.workload(lanes)
        image = case.image
        assert image.fit.slots == pcg.SLOTS
        solver = pcg.Solver(image, case.settings)
        rows = solver.rows()
        assert solver.check_rows(rows)
        base, deltas = pcg.matrix_of(case.network.circuit)
        lengths = [sum(1 for row, _ in base if row == node) for node in range(pcg.NODES)]
        assert min(lengths) >= 2 and max(lengths) <= 8, (min(lengths), max(lengths))

        # at most one row end in a slot
        for slot in range(pcg.SLOTS):
            ends = sum(pcg.decode_slot(image.banks[lane][slot])[2] for lane in range(lanes))
            assert ends <= 1, slot

        # the packed rows hold A(S0)
        values = pcg.coefficients_in(image.switch_state, base, deltas)
        packed = {}
        for index, row in enumerate(rows):
            for coefficient, column in row:
                if coefficient or (index, column) in values:
                    packed[(index, column)] = packed.get((index, column), 0) + coefficient
        assert {key: value for key, value in packed.items() if value} == \
               {key: value for key, value in values.items() if value}

        # each patch entry sits in the lane of its coefficient
        for lane in range(lanes):
            for word in image.banks[lane][pcg.PATCH_BASE:]:
                switch, slot, delta = pcg.decode_patch(word)
                if slot == pcg.EMPTY_SLOT:
                    continue
                _, column, _ = pcg.decode_slot(image.banks[lane][slot])
                positions = [position for position, where in image.place.items()
                             if where == (lane, slot)]
                assert len(positions) == 1
                assert any(number == switch and pcg.signed(delta, 18) == change
                           for number, change in deltas[positions[0]])


def test_patch_lists_full():
    for lanes in pcg.LANE_COUNTS:
        case = make_cases.patch_max(lanes)
        case.run(lanes)
        assert case.image.fit.patch_use == [pcg.PATCH_WORDS] * lanes


def test_patch_walk_round_trip():
    case = make_cases.patch_max(4)
    case.run(4)
    solver = pcg.Solver(case.image, case.settings)
    original = [list(bank) for bank in solver.banks]
    every = sum(1 << number for number, _, _, _ in case.network.circuit.switches)
    other = solver.switch_state ^ every
    solver.patch_walk(other)
    fresh = pcg.load_model(pcg.Circuit(case.network.circuit.nodes, case.network.circuit.branches,
                                       case.network.circuit.switches, other), 4)
    rows = solver.rows()
    expected = pcg.Solver(fresh, case.settings).rows()
    assert sorted(map(sorted, rows)) == sorted(map(sorted, expected))
    solver.patch_walk(other ^ every)
    assert solver.banks == original


# ---------------------------------------------------------------- arithmetic

def test_reciprocal_error_bound():
    # seed error below 1.2 % squared by the Newton step, plus truncation
    worst = 0.0
    for d in range(1, 1 << 17):
        y, e, valid = pcg.reciprocal(d)
        assert valid
        n = d << (16 - e)
        assert y * n <= 1 << 32, d
        worst = max(worst, 1 - y * n / 2 ** 32)
    assert worst < 2 ** -12, worst
    assert pcg.reciprocal(0) == (0, 0, False)
    assert pcg.reciprocal(-5) == (0, 0, False)


def test_divider_exact():
    rng = random.Random(7)
    pairs = [(1, 1), (1, (1 << 47) - 1), ((1 << 47) - 1, 1), ((1 << 47) - 1, (1 << 47) - 1),
             (3, 2), (2, 3), (1 << 46, (1 << 47) - 1), (12345, 12345 * 3 + 1)]
    pairs += [(rng.randrange(1, 1 << 47), rng.randrange(1, 1 << 47)) for _ in range(3000)]
    pairs += [(rng.randrange(1, 1 << rng.randrange(1, 48)), rng.randrange(1, 1 << rng.randrange(1, 48)))
              for _ in range(3000)]
    for num, den in pairs:
        m, k = pcg.divide(num, den)
        ln, ld = num.bit_length() - 1, den.bit_length() - 1
        assert m == (num << (46 - ln) << 22) // (den << (46 - ld)), (num, den)
        assert 1 << 21 <= m < 1 << 23
        if ln - ld - 22 >= -48:
            ratio = Fraction(num, den)
            assert Fraction(m) * Fraction(2) ** k <= ratio < Fraction(m + 1) * Fraction(2) ** k
        else:
            assert k == -48


def test_scale_edges():
    values = [pcg.VALUE_MIN, pcg.VALUE_MIN + 1, -12345, -2, -1, 0, 1, 2, 777, pcg.VALUE_MAX]
    steps = [0, 1, (1 << 21) + 1, 1 << 22, (1 << 23) - 1]
    shifts = [24, 23, 1, 0, -1, -22, -23, -24, -46, -47, -48]
    for m in steps:
        for k in shifts:
            for v in values:
                flags = pcg.Flags()
                expected, unclipped = exact_scale(m, k, v)
                assert pcg.scale(m, k, v, flags) == expected, (m, k, v)
                assert flags.overflow == (expected != unclipped), (m, k, v)
    assert pcg.scale(*pcg.UNIT_STEP, -5, pcg.Flags()) == -5
    for v in values:
        assert pcg.scale((1 << 23) - 1, -47, v, pcg.Flags()) == 0
        assert pcg.scale((1 << 23) - 1, -48, v, pcg.Flags()) == 0
        flags = pcg.Flags()
        assert pcg.scale(1, 24, v, flags) in (0, pcg.VALUE_MAX, pcg.VALUE_MIN)
        assert flags.overflow == (v != 0)


def test_rounding_and_saturation():
    assert [pcg.rnd(v, 1) for v in (-3, -2, -1, 0, 1, 2, 3)] == [-1, -1, 0, 0, 1, 1, 2]
    assert pcg.rnd(-5, 0) == -5
    flags = pcg.Flags()
    assert pcg.sat(pcg.VALUE_MAX, flags) == pcg.VALUE_MAX and not flags.overflow
    assert pcg.sat(pcg.VALUE_MAX + 1, flags) == pcg.VALUE_MAX and flags.overflow


# ---------------------------------------------------------------- solver

def test_schedule_example():
    # the specification's example: L = 66, F = 6400 fits eight iterations
    network = well_conditioned()
    image = pcg.load_model(network.circuit, 4)
    solver = pcg.Solver(image, pcg.Settings(13, 15, 0))
    b, _ = network.sources(0, network.circuit.state, [0.0] * pcg.NODES)
    result = solver.solve(b, 66, 6400)
    assert result.iterations == 8 and result.flush_end == 5962, result
    assert not result.converged


def test_cg_converges():
    network = well_conditioned()
    image = pcg.load_model(network.circuit, 4)
    solver = pcg.Solver(image, pcg.Settings(13, 15, 128))
    b, exact = network.sources(0, network.circuit.state, [0.0] * pcg.NODES)
    history = []
    for _ in range(5):
        result = solver.solve(b, 66, 8191)
        history.append((result.iterations, result.converged,
                        max(abs(x - v) for x, v in zip(solver.x, exact))))

    # converged at the warm start within a few steps, to about 1e-4 of the largest voltage
    assert history[-1][:2] == (0, True), history
    assert history[-1][2] <= 256 and history[0][2] > history[-1][2], history
    assert max(abs(v) for v in exact) > 1 << 20


def test_negative_threshold():
    # THRESH is compared as a signed 48-bit value, so bit 47 set never converges
    network = well_conditioned()
    image = pcg.load_model(network.circuit, 4)
    b, _ = network.sources(0, network.circuit.state, [0.0] * pcg.NODES)
    wide = pcg.Solver(image, pcg.Settings(13, 8, (1 << 47) - 1)).solve(b, 66, 6400)
    negative = pcg.Solver(image, pcg.Settings(13, 8, 1 << 47)).solve(b, 66, 6400)
    assert wide.converged and wide.iterations == 0
    assert not negative.converged and negative.iterations == 8


def test_model_error_skips_solve():
    network = well_conditioned()
    image = pcg.load_model(network.circuit, 4)
    lane, slot = image.place[(5, 5)]
    coefficient, column, end = pcg.decode_slot(image.banks[lane][slot])
    image.banks[lane][slot] = pcg.slot_word(-coefficient, column, end)
    solver = pcg.Solver(image, pcg.Settings(13, 8, 0))
    before = list(solver.x)
    b, _ = network.sources(0, network.circuit.state, [0.0] * pcg.NODES)
    result = solver.solve(b, 66, 6400)
    assert result.model_error and result.skipped and solver.x == before


# ---------------------------------------------------------------- case files

def test_cases_are_current():
    with tempfile.TemporaryDirectory() as folder:
        make_cases.generate(list(pcg.LANE_COUNTS), folder)
        for lanes in pcg.LANE_COUNTS:
            for builder in make_cases.CASES:
                name = builder.__name__
                for file_name in ("load.hex", "steps.hex", "case.txt"):
                    fresh = os.path.join(folder, f"lanes{lanes}", name, file_name)
                    stored = os.path.join(CASES, f"lanes{lanes}", name, file_name)
                    with open(fresh) as a, open(stored) as b:
                        assert a.read() == b.read(), f"{stored} differs from its generator"


def test_cases_replay():
    for lanes in pcg.LANE_COUNTS:
        for builder in make_cases.CASES:
            folder = os.path.join(CASES, f"lanes{lanes}", builder.__name__)
            count, failures = pcg.replay(folder)
            assert count >= 3 and failures == 0, folder


def run_all():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
            passed += 1
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(run_all())
