# AVESTA engine model checks

import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import avesta_model as model
import gen_vectors as vectors

SUM_LIMIT = 8
RAMP_LIMIT = 4
LEG_LIMIT = 2e-3
SUM_RECIPROCAL_LIMIT = 5e-3
SALIENT_LIMIT = 0.05
ROUND_LIMIT = 0.03

# A current that the injection loses never comes back without a leg resistance, so the phase currents of a machine
# beyond the star's limit must keep to the flux state within a few LSB of 2^-12 A however long it runs.
DRIFT_LIMIT = 8 / 4096
DRIFT_ROUNDS = 3
DRIFT_ROUND_CYCLES = 100000

# machine cases of the rotating checks: no magnet, 1 mH, the grid of the nominal registers around zero flux
NO_MAGNET_ORIGIN = -1015808
TURN_LIMIT_DEGREES = 1.0
SHORTED_SPEED = 2513.0
FAST_SPEED = 14000.0

# resistive decay of a shorted round machine at rest
CORE_PERIOD = 12.82e-9
DECAY_ANGLE = 22756
DECAY_INDUCTANCE = 1e-3
LEG_DECAY_LIMIT = 0.001
STATOR_DECAY_LIMIT = 0.003


class Checker:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def expect(self, condition, text):
        if condition:
            self.passes += 1
            print(f"check_model: ok    {text}")
        else:
            self.failures += 1
            print(f"check_model: FAIL  {text}")


def simulate(case, lanes, fault):
    return vectors.simulate(case, lanes, fault)


def live_currents(engine):
    return [row["currents"] for row in engine.trace]


def check_sums(checker, name, engine, skip=0):
    rows = engine.trace[skip:]
    worst = max((abs(sum(row["currents"])) for row in rows), default=None)
    checker.expect(worst is not None and worst <= SUM_LIMIT,
                   f"{name}: three currents sum to zero, worst {worst} LSB over {len(rows)} steps")


def ramp_steps(engine, lanes):
    currents = live_currents(engine)
    edges = [row["edge"] for row in engine.trace]
    changes = [[currents[s][k] - currents[s - 1][k] for k in range(3)] for s in range(3, len(currents))]
    return changes, edges[3:]


def check_ramp(checker, engine, lanes):
    changes, edges = ramp_steps(engine, lanes)
    if len(changes) < 10:
        checker.expect(False, "constant_voltage: too few live steps")
        return
    cycles = 72 // lanes
    boundary = 0
    inside = 0
    for index in range(1, len(changes)):
        jump = max(abs(changes[index][k] - changes[index - 1][k]) for k in range(3))
        crossed = edges[index] // cycles != edges[index - 1] // cycles
        if crossed:
            boundary = max(boundary, jump)
        else:
            inside = max(inside, jump)
    checker.expect(boundary <= RAMP_LIMIT and inside <= RAMP_LIMIT,
                   f"constant_voltage: current change per step steady, largest jump {boundary} LSB across "
                   f"machine-step boundaries and {inside} LSB inside")


def round_machine(lanes, common):
    # Use a machine without saliency, for which the per-phase companion is exact.
    case = vectors.constant_voltage_case(lanes, common)
    case.memories.update(vectors.linear_maps(250e-6, 250e-6))
    return case


def check_inductance(checker, engine):
    changes, _ = ramp_steps(engine, 3)
    applied = (2.0 / 3.0) * (vectors.VDC_NOMINAL / 64.0)
    expected = applied * vectors.STEP_TIME / 250e-6
    measured = changes[len(changes) // 2][0] / 4096
    checker.expect(abs(measured - expected) < 0.02 * expected,
                   f"round machine: phase a ramps {measured:.4f} A a step, {expected:.4f} A expected from L = 250 uH")


def check_reciprocals(checker, name, engine, last=None):
    trace = engine.machine_trace
    leg_error = 0.0
    sum_error = 0.0
    first = len(trace) - last if last else len(trace) // 2
    for index in range(first, len(trace)):
        stage = trace[index]["b1"]
        for k in range(3):
            leg_error = max(leg_error, abs(stage["r"][k] * stage["s"][k] / 2 ** 38 - 1))
        previous = trace[index - 1]["b1"]
        clamped = max(previous["sy"], 1024)
        sum_error = max(sum_error, abs(trace[index]["rs"] * clamped / 2 ** 27 - 1))
    checker.expect(leg_error < LEG_LIMIT and sum_error < SUM_RECIPROCAL_LIMIT,
                   f"{name}: reciprocals converge, |S r - 1| at most {leg_error:.2e} (legs) and {sum_error:.2e} (sum)")


def check_flux(checker, name, engine, angle, limit):
    # Park the companion currents and compare their change with the change of the map currents.
    machine = engine.machine_trace
    start = next(row for row in machine if row["take"][1] > 0)
    end = machine[-1]
    currents = engine.trace[-1]["currents"]
    theta = angle / 65536 * 2 * math.pi
    phases = (theta, theta - 2 * math.pi / 3, theta + 2 * math.pi / 3)
    solver_d = 2 / 3 * sum(currents[k] * math.cos(phases[k]) for k in range(3)) / 4096
    solver_q = -2 / 3 * sum(currents[k] * math.sin(phases[k]) for k in range(3)) / 4096
    map_d = (end["i_d"] - start["i_d"]) / 4096
    map_q = (end["i_q"] - start["i_q"]) / 4096
    error = math.hypot(solver_d - map_d, solver_q - map_q) / max(1.0, math.hypot(map_d, map_q))
    checker.expect(error < limit,
                   f"{name}: flux integration agrees with the companion within {limit:.0%} ({error:.1%}), map change "
                   f"({map_d:.1f}, {map_q:.1f}) A, companion ({solver_d:.1f}, {solver_q:.1f}) A")


class RotatingEngine(model.Engine):
    # The plant angle advances at the speed of the plant, sampled in the cycle before each machine step.
    def __init__(self, memories, registers, lanes, plant, fault, rate):
        super().__init__(memories, registers, lanes, plant, fault)
        self.angle_start = plant[0]
        self.rate = rate

    def machine_step(self, edge, take):
        angle = int(self.angle_start + self.rate * (edge - 1)) & 0xFFFF
        self.plant = (angle, self.plant[1], self.plant[2])
        return super().machine_step(edge, take)


def no_magnet_maps(inductance_d, inductance_q):
    spacing = 1 << 16

    def point(row, column):
        i_d = (NO_MAGNET_ORIGIN + column * spacing) * vectors.STEP_TIME / 1.5 / inductance_d
        i_q = (NO_MAGNET_ORIGIN + row * spacing) * vectors.STEP_TIME / 1.5 / inductance_q
        current = (vectors.to16(i_q * 64) << 16) | vectors.to16(i_d * 64)
        conductance = ((vectors.to16(vectors.STEP_TIME / inductance_q * 2 ** 24, False) << 16)
                       | vectors.to16(vectors.STEP_TIME / inductance_d * 2 ** 24, False))
        return current, conductance

    return vectors.map_banks(point)


def rotating_run(lanes, common, fault, inductances, speed, angle, vectors_held, r_leg=0, r_s=0):
    # Drive the given gate levels for the given cycles with no drops, and by default no resistance either.
    memories = dict(common)
    memories.update(no_magnet_maps(*inductances))
    memories["switch_sets"] = [r_leg] * 3 + [0] * (model.SET_WORDS - 3)
    registers = vectors.nominal_registers(R_S=r_s, PSI_D0=NO_MAGNET_ORIGIN, PSI_Q0=NO_MAGNET_ORIGIN, GRID_SHIFT=8,
                                          SET_SELECT=0)
    rate = speed * 12.82e-9 * 65536 / (2 * math.pi)
    engine = RotatingEngine(memories, registers, lanes, (angle, round(speed * 64), vectors.VDC_NOMINAL), fault, rate)
    words = []
    for levels, cycles in vectors_held:
        words += vectors.hold_words(cycles // 8, levels)
    cycles = 72 // lanes
    steps = (len(words) * 8 + 4000) // cycles
    steps -= steps % (8 // math.gcd(8, cycles))
    engine.run(steps, lambda index: words[index] if index < len(words) else words[-1])
    return engine


def stator_angle(currents):
    alpha = currents[0]
    beta = (currents[1] - currents[2]) / math.sqrt(3)
    return math.degrees(math.atan2(beta, alpha))


def check_shorted_rotor(checker, lanes, common, fault):
    # A magnet-free round machine with shorted terminals keeps its stator current whatever the rotor does.
    engine = rotating_run(lanes, common, fault, (1e-3, 1e-3), SHORTED_SPEED, 0, [(0b011010, 1200), (0b101010, 6000)])
    first = engine.trace[1200 // 8]["currents"]
    last = engine.trace[(1200 + 6000) // 8 - 1]["currents"]
    turn = (stator_angle(last) - stator_angle(first) + 180) % 360 - 180
    checker.expect(abs(turn) < TURN_LIMIT_DEGREES,
                   f"shorted round machine at {SHORTED_SPEED:.0f} rad/s: the stator current turns {turn:.2f} degrees "
                   f"in 6000 cycles, limit {TURN_LIMIT_DEGREES}")


def check_saliency(checker, lanes, common, fault):
    # The phase currents of a salient machine at standstill follow the flux state of its maps.
    levels = (0b011010, 0b100101, 0b101001, 0b010110, 0b100110, 0b011001)
    angle = 39775
    engine = rotating_run(lanes, common, fault, (1e-3, 2e-3), 0.0, angle, [(x, 1500) for x in levels])
    theta = angle / 65536 * 2 * math.pi
    phases = (theta, theta - 2 * math.pi / 3, theta + 2 * math.pi / 3)
    worst = 0.0
    previous = (0.0, 0.0, 0.0, 0.0)
    for number in range(len(levels)):
        row = engine.trace[(number + 1) * 1500 // 8 - 1]
        solver_d = 2 / 3 * sum(row["currents"][k] * math.cos(phases[k]) for k in range(3)) / 4096
        solver_q = -2 / 3 * sum(row["currents"][k] * math.sin(phases[k]) for k in range(3)) / 4096
        state = [entry for entry in engine.machine_trace if entry["edge"] <= row["edge"]][-1]
        flux_d = state["psi_d"] * vectors.STEP_TIME / 1.5 / 1e-3
        flux_q = state["psi_q"] * vectors.STEP_TIME / 1.5 / 2e-3
        now = (solver_d, solver_q, flux_d, flux_q)
        change = [now[k] - previous[k] for k in range(4)]
        previous = now
        error = math.hypot(change[0] - change[2], change[1] - change[3]) / max(1e-9, math.hypot(change[2], change[3]))
        worst = max(worst, error)
    checker.expect(worst < SALIENT_LIMIT,
                   f"salient machine at standstill: phase current changes agree with the flux state within "
                   f"{SALIENT_LIMIT:.0%} ({worst:.1%}) over six vectors")


def check_fast_flux(checker, lanes, common, fault):
    # A shorted magnet-free machine keeps its stator flux, so the flux state turns back as fast as the rotor.
    engine = rotating_run(lanes, common, fault, (1e-3, 1e-3), FAST_SPEED, 0, [(0b011010, 1200), (0b101010, 12000)])
    live = [entry for entry in engine.machine_trace if entry["take"][1] > 0]
    first = live[len(live) // 2]
    last = next(entry for entry in live if entry["edge"] >= first["edge"] + 4000)
    turn = math.degrees(math.atan2(last["psi_q"], last["psi_d"]) - math.atan2(first["psi_q"], first["psi_d"]))
    turn = (turn + 180) % 360 - 180
    rotor = (math.degrees(FAST_SPEED * (last["edge"] - first["edge"]) * 12.82e-9) + 180) % 360 - 180
    checker.expect(abs(turn + rotor) < TURN_LIMIT_DEGREES,
                   f"shorted machine at {FAST_SPEED:.0f} rad/s: the flux state turns {turn:.2f} degrees while the "
                   f"rotor turns {rotor:.2f}")


def rotor_currents(currents, angle):
    theta = angle / 65536 * 2 * math.pi
    phases = (theta, theta - 2 * math.pi / 3, theta + 2 * math.pi / 3)
    d = 2 / 3 * sum(currents[k] * math.cos(phases[k]) for k in range(3))
    q = -2 / 3 * sum(currents[k] * math.sin(phases[k]) for k in range(3))
    return d, q


def check_injection_drift(checker, lanes, common, fault):
    # Active vectors, each followed by its opposite, move the flux of a 4:1 machine in every step around zero.
    levels = (0b011010, 0b100101, 0b101001, 0b010110, 0b100110, 0b011001)
    short = 12 * (72 // lanes)
    for inductances, angle in (((1e-3, 4e-3), 3765), ((4e-3, 1e-3), 23011)):
        held = []
        marks = []
        cycles = 0
        for _ in range(DRIFT_ROUNDS):
            while cycles < DRIFT_ROUND_CYCLES * (len(marks) + 1):
                held += [(level, 72) for level in levels]
                cycles += 72 * len(levels)
            held.append((0b101010, short + (-short) % 8))
            cycles += short + (-short) % 8
            marks.append(cycles)
        engine = rotating_run(lanes, common, fault, inductances, 0.0, angle, held)
        apart = []
        for mark in marks:
            row = engine.trace[mark // 8 - 1]
            phase_d, phase_q = (x / 4096 for x in rotor_currents(row["currents"], angle))
            state = [entry for entry in engine.machine_trace if entry["edge"] <= row["edge"]][-1]
            flux_d = state["psi_d"] * vectors.STEP_TIME / 1.5 / inductances[0]
            flux_q = state["psi_q"] * vectors.STEP_TIME / 1.5 / inductances[1]
            apart.append(math.hypot(phase_d - flux_d, phase_q - flux_q))
        figures = ", ".join(f"{x * 1e3:.2f}" for x in apart)
        checker.expect(max(apart) < DRIFT_LIMIT,
                       f"L_d {inductances[0] * 1e3:.0f} mH, L_q {inductances[1] * 1e3:.0f} mH at standstill: phase "
                       f"currents and flux state {figures} mA apart after each {DRIFT_ROUND_CYCLES} cycles, limit "
                       f"{DRIFT_LIMIT * 1e3:.2f} mA")


def decay_run(lanes, common, fault, r_leg, r_s, drive_cycles, short_cycles):
    # Build a current with phase c high, short the terminals with every lower switch and measure what is left.
    engine = rotating_run(lanes, common, fault, (DECAY_INDUCTANCE, DECAY_INDUCTANCE), 0.0, DECAY_ANGLE,
                          [(0b011010, drive_cycles), (0b101010, short_cycles)], r_leg=r_leg, r_s=r_s)
    first = drive_cycles // 8 - 1
    last = first + short_cycles // 8
    current_start = rotor_currents(engine.trace[first]["currents"], DECAY_ANGLE)
    current_end = rotor_currents(engine.trace[last]["currents"], DECAY_ANGLE)
    current_time = (engine.trace[last]["edge"] - engine.trace[first]["edge"]) * CORE_PERIOD

    # Start the flux once the drive's last volt-seconds are in, and end it a whole short later.
    machine = engine.machine_trace
    begin = next(row for row in machine if row["edge"] > engine.trace[first]["edge"] + model.PHASE_LATENCY)
    end = next(row for row in machine if row["edge"] >= begin["edge"] + short_cycles)
    flux_time = (end["edge"] - begin["edge"]) * CORE_PERIOD
    return {
        "current": (current_start, current_end, current_time),
        "flux": ((begin["psi_d"], begin["psi_q"]), (end["psi_d"], end["psi_q"]), flux_time),
    }


def check_leg_resistance(checker, lanes, common, fault):
    # One LSB of leg resistance in every leg takes a shorted round machine down by its own L / R.
    r_leg = 1
    resistance = r_leg / 2 ** 8
    result = decay_run(lanes, common, fault, r_leg, 0, 6000, 39000)
    figures = []
    worst = 0.0
    for name in ("current", "flux"):
        start, end, time = result[name]
        kept = math.hypot(*end) / max(1e-9, math.hypot(*start))
        expected = math.exp(-resistance * time / DECAY_INDUCTANCE)
        worst = max(worst, abs(kept - expected))
        figures.append(f"{name} {kept:.4%} of {expected:.4%}")
    checker.expect(worst < LEG_DECAY_LIMIT,
                   f"leg resistance of {resistance * 1e3:.2f} mOhm: a shorted 1 mH machine keeps "
                   f"{', '.join(figures)} after 39000 cycles, limit {LEG_DECAY_LIMIT:.1%}")


def check_stator_resistance(checker, lanes, common, fault):
    # The stator resistance alone takes each axis of the shorted machine down by L / R_S.
    r_s = round(0.020 * 2 ** 16)
    resistance = r_s / 2 ** 16
    result = decay_run(lanes, common, fault, 0, r_s, 1500, 156000)
    figures = []
    worst = 0.0
    for name in ("current", "flux"):
        start, end, time = result[name]
        expected = math.exp(-resistance * time / DECAY_INDUCTANCE)
        kept = [end[axis] / start[axis] if start[axis] else 0.0 for axis in range(2)]
        worst = max(worst, *(abs(x - expected) for x in kept))
        figures.append(f"{name} d {kept[0]:.3%}, q {kept[1]:.3%} of {expected:.3%}")
    checker.expect(worst < STATOR_DECAY_LIMIT,
                   f"stator resistance of {resistance * 1e3:.2f} mOhm: a shorted 1 mH machine keeps "
                   f"{', '.join(figures)} after 156000 cycles, limit {STATOR_DECAY_LIMIT:.1%}")


def check_resume(checker, lanes, common, fault):
    # static gates, halted run against the uninterrupted one
    case = vectors.resume_case(lanes, common)
    halted = simulate(case, lanes, fault)
    whole = vectors.Case(case.name, "", case.memories, case.registers, case.plant, case.words,
                         [{"machine_steps": sum(segment["machine_steps"] for segment in case.segments)}])
    straight = simulate(whole, lanes, fault)
    same = streams(halted) == streams(straight)
    checker.expect(same and len(halted.phase) > 0,
                   f"resume: static gates, halted and uninterrupted streams equal ({len(halted.phase)} switch, "
                   f"{len(halted.torque)} machine steps)")

    # PWM gates with holds at the resume
    workload = vectors.workload_case(lanes, common)
    first = vectors.halt_steps_for(lanes, 97)
    total = first + vectors.machine_steps_for(lanes, 300, first=0)
    pwm = vectors.Case("pwm", "", workload.memories, workload.registers, workload.plant, workload.words,
                       [{"machine_steps": first}, {"machine_steps": total - first, "gap": 37}])
    halted = simulate(pwm, lanes, fault)
    resume_step = halted.halts[0]["switch_steps"]
    words = list(workload.words)
    hold = model.GateWord.hold(words[resume_step - 1].level)
    words[resume_step] = hold
    words[resume_step + 1] = hold
    straight = simulate(vectors.Case("pwm", "", workload.memories, workload.registers, workload.plant, words,
                                     [{"machine_steps": total}]), lanes, fault)
    checker.expect(streams(halted) == streams(straight) and len(halted.phase) > 0,
                   f"resume: PWM gates, halt at machine step {first}, equal to the uninterrupted run with two hold "
                   f"steps at switch step {resume_step}")


def streams(engine):
    return ([model.pack_phase(entry) for entry in engine.phase], [entry["value"] for entry in engine.torque])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=("neutral", "newton", "history", "injection"), help="perturb one equation of the model")
    arguments = parser.parse_args()

    checker = Checker()
    common = vectors.common_memories()
    lanes_planned = model.mac_lanes(vectors.PACKAGE)
    for lanes in sorted({lanes_planned, 2, 3, 4}):
        print(f"check_model: MAC_LANES = {lanes}{', planned' if lanes == lanes_planned else ''}")

        workload_case = vectors.workload_case(lanes, common)
        workload = simulate(workload_case, lanes, arguments.fault)
        check_sums(checker, "workload", workload)
        check_reciprocals(checker, "workload", workload)

        # The workload holds its angle with a speed word, so the salient flux check runs it at standstill.
        standstill = vectors.Case(workload_case.name, "", workload_case.memories, workload_case.registers,
                                  (workload_case.plant[0], 0, workload_case.plant[2]), workload_case.words,
                                  workload_case.segments)
        standing = simulate(standstill, lanes, arguments.fault)
        check_flux(checker, "workload at standstill", standing, workload_case.plant[0], SALIENT_LIMIT)
        check_saliency(checker, lanes, common, arguments.fault)
        check_shorted_rotor(checker, lanes, common, arguments.fault)
        check_fast_flux(checker, lanes, common, arguments.fault)
        check_leg_resistance(checker, lanes, common, arguments.fault)
        check_stator_resistance(checker, lanes, common, arguments.fault)
        check_injection_drift(checker, lanes, common, arguments.fault)

        round_case = round_machine(lanes, common)
        round_run = simulate(round_case, lanes, arguments.fault)
        check_inductance(checker, round_run)
        round_case.words = workload_case.words
        round_pwm = simulate(round_case, lanes, arguments.fault)
        check_flux(checker, "round machine with PWM", round_pwm, round_case.plant[0], ROUND_LIMIT)

        constant = simulate(vectors.constant_voltage_case(lanes, common), lanes, arguments.fault)
        check_sums(checker, "constant_voltage", constant)
        check_ramp(checker, constant, lanes)

        saturated = simulate(vectors.saturated_case(lanes, common), lanes, arguments.fault)
        check_sums(checker, "saturated", saturated)
        check_reciprocals(checker, "saturated", saturated)

        stepped = simulate(vectors.inductance_step_case(lanes, common), lanes, arguments.fault)
        check_sums(checker, "inductance_step", stepped)
        check_reciprocals(checker, "inductance_step after the step", stepped, last=8)

        check_resume(checker, lanes, common, arguments.fault)

    print(f"check_model: {checker.passes} passed, {checker.failures} failed")
    if checker.failures:
        print("check_model: FAIL")
        sys.exit(1)
    print("check_model: PASS")


if __name__ == "__main__":
    main()
