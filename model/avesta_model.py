# AVESTA engine reference model

import re
from collections import Counter
from pathlib import Path

MAP_WORDS = 512
SINE_WORDS = 256
SET_WORDS = 256
SWITCH_STEP_CYCLES = 8
PHASE_LATENCY = 10
SETTLE_STEPS = 8
SLICE = 128

# Keep the shift of omega * K_W as written. With K_W = 75,175 it gives W 2^12 times the scale that the back-EMF
# lines need, so the generator picks the speed words for it.
SPEED_SHIFT = 18

# flux of one current LSB through a conductance LSB, 1.5 * 2^12
FLUX_PER_CURRENT = 6144

# 2/3 in 16 bits
TWO_THIRDS = 43691

# leg sums that the seed covers (leading one at bit 16 to 22), which the star's 2.75 to 1 limit keeps
LEG_SUM_RANGE = (1 << 16, 1 << 23)

MEMORY_NAMES = (
    "map_current_even",
    "map_current_odd",
    "map_inductance_even",
    "map_inductance_odd",
    "sine_table",
    "switch_sets",
)

REGISTER_ADDRESSES = {
    "SET_SELECT": 0xA03,
    "R_S": 0xA04,
    "K_W": 0xA05,
    "K_TQ": 0xA06,
    "PSI_D0": 0xA07,
    "PSI_Q0": 0xA08,
    "GRID_SHIFT": 0xA09,
}

REGISTER_WIDTHS = {
    "SET_SELECT": 5,
    "R_S": 17,
    "K_W": 17,
    "K_TQ": 17,
    "PSI_D0": 24,
    "PSI_Q0": 24,
    "GRID_SHIFT": 4,
}


def mac_lanes(package_path):
    text = Path(package_path).read_text()
    found = re.search(r"parameter\s+int\s+MAC_LANES\s*=\s*(\d+)\s*;", text)
    if not found:
        raise ValueError(f"no MAC_LANES in {package_path}")
    return int(found.group(1))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap48(value):
    return to_signed(value, 48)


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def leading_one(value):
    return value.bit_length() - 1


def divide(numerator, denominator, bits):
    # Quotient rounded toward zero, its magnitude limited to the signed width; a zero denominator gives the limit.
    limit = (1 << (bits - 1)) - 1
    if numerator == 0:
        return 0
    magnitude = abs(numerator) // denominator if denominator > 0 else limit
    magnitude = min(magnitude, limit)
    return -magnitude if numerator < 0 else magnitude


class Saturation:
    def __init__(self):
        self.hits = Counter()

    def sat(self, name, value, bits):
        high = (1 << (bits - 1)) - 1
        low = -(1 << (bits - 1))
        if value > high or value < low:
            self.hits[name] += 1
            return high if value > high else low
        return value

    def wrap(self, name, value):
        wrapped = wrap48(value)
        if wrapped != value:
            self.hits[name] += 1
        return wrapped


class GateWord:
    def __init__(self, level, edge, stamps):
        self.level = level & 0x3F
        self.edge = edge & 0x3F
        self.stamps = list(stamps)

    @classmethod
    def hold(cls, level):
        return cls(level, 0, [0] * 6)

    def packed(self):
        stamp_bits = 0
        for gate, stamp in enumerate(self.stamps):
            stamp_bits |= (stamp & 0x7F) << (7 * gate)
        return (self.level << 48) | (self.edge << 42) | stamp_bits


class GateAverager:
    @staticmethod
    def on_interval(level, edge, stamp):
        if not edge:
            return (0, SLICE) if level else (0, 0)
        return (stamp, SLICE) if level else (0, stamp)

    def leg_fractions(self, word):
        fractions = []
        shoot_through = []
        for leg in range(3):
            upper = 2 * leg
            lower = 2 * leg + 1
            start_u, end_u = self.on_interval((word.level >> upper) & 1, (word.edge >> upper) & 1, word.stamps[upper])
            start_l, end_l = self.on_interval((word.level >> lower) & 1, (word.edge >> lower) & 1, word.stamps[lower])
            on_u = end_u - start_u
            on_l = end_l - start_l
            overlap = max(0, min(end_u, end_l) - max(start_u, start_l))
            d_u = on_u - overlap
            d_l = on_l - overlap
            d_d = SLICE - d_u - d_l
            fractions.append((d_u, d_l, d_d))
            shoot_through.append(overlap >= 1)
        return fractions, shoot_through


class CompanionSet:
    def __init__(self, y=(0, 0, 0), nu=(0, 0, 0), rs=0, e=(0, 0, 0), en=0, x=(0, 0, 0)):
        self.y = list(y)
        self.nu = list(nu)
        self.rs = rs
        self.e = list(e)
        self.en = en
        self.x = list(x)


class SwitchSolver:
    def __init__(self, saturation, fault=None):
        self.saturation = saturation
        self.fault = fault
        self.current = [0, 0, 0]
        self.fraction = [0, 0, 0]
        self.neutral_sum = 0
        self.thevenin_less_emf = [0, 0, 0]

    def step(self, fractions, companion, set_words, vdc, injection):
        sat = self.saturation.sat
        vdc24 = vdc << 4

        # leg Thevenin voltages, with and without the leg drop of the present current
        thevenin = []
        behind_leg = []
        for k in range(3):
            d_u, d_l, d_d = fractions[k]
            negative = self.current[k] < 0
            sign = -1 if negative else 1
            r_leg, v_switch, v_diode = set_words[k]
            high_time = d_u + (d_d if negative else 0)
            drop = (d_u + d_l) * v_switch + d_d * v_diode
            source = vdc24 * high_time - sign * drop
            thevenin.append(source >> 7)
            behind_leg.append(sat("vr", ((source << 3) - r_leg * self.current[k] + 512) >> 10, 24))

        # current sum with the fractions
        full = [(self.current[k] << 22) + self.fraction[k] for k in range(3)]
        current_sum = sat("is", sum(full) >> 12, 24)

        # neutral voltage
        drawn_back = (companion.rs * current_sum) << 2
        if self.fault == "neutral":
            drawn_back = 0
        neutral_sum = (sum(companion.nu[k] * behind_leg[k] for k in range(3)) + drawn_back
                       - (companion.en << 17)) >> 17
        neutral = sat("vn", neutral_sum, 24)

        # Keep the operands of the neutral and difference limits for the generator's checks.
        self.neutral_sum = neutral_sum
        self.thevenin_less_emf = [behind_leg[k] - companion.e[k] for k in range(3)]

        # phase currents and winding voltages
        currents = []
        fractions_next = []
        voltages = []
        for k in range(3):
            difference = sat("u", behind_leg[k] - companion.e[k] - neutral, 24)
            updated = full[k] + companion.y[k] * difference + (injection[k] << 6)
            current = sat("i", updated >> 22, 24)
            fraction = updated & ((1 << 22) - 1) if current == updated >> 22 else 0
            r_leg = set_words[k][0]
            voltage = sat("v", thevenin[k] - neutral - ((r_leg * current + 512) >> 10), 24)
            currents.append(current)
            fractions_next.append(fraction)
            voltages.append(voltage)
        self.current = currents
        self.fraction = fractions_next
        return currents, voltages


class SineLookup:
    def __init__(self, table):
        self.table = table

    def sin16(self, phi):
        word = self.table[(phi >> 8) & 0xFF]
        sample = to_signed(word & 0xFFFF, 16)
        delta = to_signed(word >> 16, 16)
        return 2 * sample + ((delta * (phi & 0xFF)) >> 7)

    def coefficients(self, theta):
        angles = (theta & 0xFFFF, (theta - 0x5555) & 0xFFFF, (theta + 0x5555) & 0xFFFF)
        sines = []
        cosines = []
        doubles = []
        for angle in angles:
            sines.append(self.sin16(angle))
            cosines.append(self.sin16((angle + 0x4000) & 0xFFFF))
            doubles.append(self.sin16((2 * angle + 0x4000) & 0xFFFF))
        return Coefficients(cosines, sines, doubles)


class Coefficients:
    def __init__(self, c=(0, 0, 0), s=(0, 0, 0), c2=(0, 0, 0)):
        self.c = list(c)
        self.s = list(s)
        self.c2 = list(c2)


class MapLookup:
    def __init__(self, memories, registers):
        self.memories = memories
        self.registers = registers
        self.clamps = Counter()

    @staticmethod
    def grid_index(psi, origin, shift):
        x = psi - origin
        u = x >> shift
        if x < 0:
            return 0, 0
        if u >= 31 * 256:
            return 30, 256
        return u >> 8, u & 255

    def point(self, name, row, column):
        bank = self.memories[name + ("_even" if row % 2 == 0 else "_odd")]
        return bank[(row >> 1) * 32 + column]

    def row_values(self, name, row, column, fraction, signed):
        first = self.point(name, row, column)
        second = self.point(name, row, column + 1)
        values = []
        for shift in (0, 16):
            if signed:
                low = to_signed((first >> shift) & 0xFFFF, 16)
                high = to_signed((second >> shift) & 0xFFFF, 16)
            else:
                low = (first >> shift) & 0x7FFF
                high = (second >> shift) & 0x7FFF
            values.append((256 - fraction) * low + fraction * high)
        return values

    def lookup(self, psi_d, psi_q, sat):
        shift = self.registers["GRID_SHIFT"]
        column, a = self.grid_index(psi_d, self.registers["PSI_D0"], shift)
        row, b = self.grid_index(psi_q, self.registers["PSI_Q0"], shift)
        for axis, psi, origin, fraction in (("d", psi_d, self.registers["PSI_D0"], a),
                                           ("q", psi_q, self.registers["PSI_Q0"], b)):
            if psi < origin:
                self.clamps[axis + " below"] += 1
            elif fraction == 256:
                self.clamps[axis + " beyond"] += 1
        current_r = self.row_values("map_current", row, column, a, True)
        current_next = self.row_values("map_current", row + 1, column, a, True)
        conductance_r = self.row_values("map_inductance", row, column, a, False)
        conductance_next = self.row_values("map_inductance", row + 1, column, a, False)
        i_d = sat("i_map", ((256 - b) * current_r[0] + b * current_next[0]) >> 10, 24)
        i_q = sat("i_map", ((256 - b) * current_r[1] + b * current_next[1]) >> 10, 24)
        g_d = sat("g_map", ((256 - b) * conductance_r[0] + b * conductance_next[0]) >> 16, 24)
        g_q = sat("g_map", ((256 - b) * conductance_r[1] + b * conductance_next[1]) >> 16, 24)
        return i_d, i_q, g_d, g_q, (column, a, row, b)


class MachineModel:
    def __init__(self, memories, registers, saturation, fault=None):
        self.memories = memories
        self.registers = registers
        self.saturation = saturation
        self.fault = fault
        self.map_lookup = MapLookup(memories, registers)

        # part A state
        self.psi_d = 0
        self.psi_q = 0
        self.phi_d = 0
        self.phi_q = 0
        self.i_d = 0
        self.i_q = 0
        self.g_d = 0
        self.g_q = 0
        self.speed_factor = 0
        self.e_d = 0
        self.e_q = 0
        self.drawn_remainder = 0
        self.e_d_phase = 0
        self.e_q_phase = 0

        # reciprocals and settle count
        self.r = [0, 0, 0]
        self.r_valid = [False, False, False]
        self.rs = 0
        self.settle = 0

    def sat(self, name, value, bits):
        return self.saturation.sat(name, value, bits)

    def accumulate(self, name, value):
        return self.saturation.wrap(name, value)

    def flux(self, total):
        wrapped = self.accumulate("psi_wrap", total)
        psi = self.sat("psi", wrapped >> 24, 24)
        if psi != wrapped >> 24:
            return psi, 0
        return psi, wrapped & ((1 << 24) - 1)

    def part_a(self, take, coefficients, omega):
        sat = self.sat
        volt_seconds, count = take
        c = [sat("b18", x, 18) for x in coefficients.c]
        s = [sat("b18", x, 18) for x in coefficients.s]
        scale = 24576 * count

        # flux and its fractions
        sum_d = (self.psi_d << 24) + self.phi_d + sum(volt_seconds[k] * c[k] for k in range(3)) - self.e_d * scale
        sum_q = (self.psi_q << 24) + self.phi_q - sum(volt_seconds[k] * s[k] for k in range(3)) - self.e_q * scale
        psi_d, phi_d = self.flux(sum_d)
        psi_q, phi_q = self.flux(sum_q)

        # map lookup
        i_d, i_q, g_d, g_q, corner = self.map_lookup.lookup(psi_d, psi_q, sat)

        # speed factor and back-EMF
        # W keeps all 24 bits as the multiplicand, so the flux and current take the 18-bit side, 6 bits down.
        speed_factor = sat("w_speed", (omega * self.registers["K_W"]) >> SPEED_SHIFT, 24)
        r_s = self.registers["R_S"]
        e_d = sat("e_dq", self.accumulate("mac_wrap", (self.i_d >> 6) * r_s - speed_factor * (self.psi_q >> 6)) >> 12,
                  24)
        e_q = sat("e_dq", self.accumulate("mac_wrap", (self.i_q >> 6) * r_s + speed_factor * (self.psi_d >> 6)) >> 12,
                  24)

        # star conductances, within 2.75 to 1, from the values at the start of the step
        g_d_star = min(self.g_d, (11 * self.g_q) >> 2)
        g_q_star = min(self.g_q, (11 * self.g_d) >> 2)
        d_clipped = g_d_star < self.g_d

        # saliency and the flux of the star's inductance
        sigma = divide((g_q_star - g_d_star) << 16, g_d_star + g_q_star, 18)
        flux_q = divide(FLUX_PER_CURRENT * self.i_q, g_d_star, 24)
        flux_d = divide(FLUX_PER_CURRENT * self.i_d, g_q_star, 24)

        # phase back-EMF without the speed voltage of the star's own flux
        e_d_phase = sat("e_phase_dq", self.accumulate("mac_wrap", e_d * 4096 + speed_factor * (flux_q >> 6)) >> 12, 24)
        e_q_phase = sat("e_phase_dq", self.accumulate("mac_wrap", e_q * 4096 - speed_factor * (flux_d >> 6)) >> 12, 24)
        gain = sat("h", (g_d_star * clamp(65536 + sigma, 0, (1 << 17) - 1)) >> 16, 24)

        # current that the conductance left out of the star draws from the flux change
        left_out = ((self.g_d - g_d_star + self.g_q - g_q_star) * TWO_THIRDS) >> 16
        if d_clipped:
            flux_change = sat("dpsi", psi_d - self.psi_d, 24)
        else:
            flux_change = sat("dpsi", psi_q - self.psi_q, 24)
        # The part below the LSB goes into the next step's product, so D loses no current over the steps.
        product = flux_change * left_out + self.drawn_remainder
        if self.fault == "injection":
            product = flux_change * left_out
        drawn = sat("d_left_out", product >> 12, 24)
        kept = -(1 << 21) <= product >> 12 < (1 << 21)
        self.drawn_remainder = product & 0xFFF if kept else 0

        self.psi_d, self.psi_q = psi_d, psi_q
        self.phi_d, self.phi_q = phi_d, phi_q
        self.i_d, self.i_q = i_d, i_q
        self.g_d, self.g_q = g_d, g_q
        self.speed_factor = speed_factor
        self.e_d, self.e_q = e_d, e_q
        self.e_d_phase, self.e_q_phase = e_d_phase, e_q_phase
        return {
            "psi_d": psi_d, "psi_q": psi_q, "i_d": i_d, "i_q": i_q, "g_d": g_d, "g_q": g_q,
            "e_d": e_d, "e_q": e_q, "e_d_phase": e_d_phase, "e_q_phase": e_q_phase,
            "sigma": sigma, "gain": gain, "d_clipped": d_clipped, "drawn": drawn,
            "coefficients": coefficients, "corner": corner,
        }

    def part_b1(self, values, r_leg):
        sat = self.sat
        coefficients = values["coefficients"]
        doubles = [sat("b18", x, 18) for x in coefficients.c2]

        # star conductances G*_k = H / (1 + 2 sigma cos(2 theta_k)) in series with the legs
        sigma = values["sigma"]
        gain = values["gain"]
        leg_sum = []
        seeded = False
        first_seed = False
        for k in range(3):
            total = sat("s_leg", self.accumulate("mac_wrap", (1 << 32) + 2 * sigma * doubles[k] + gain * r_leg[k]) >> 11,
                        24)
            q = sat("q_leg", self.accumulate("mac_wrap", (2 << 32) - self.r[k] * (total >> 6)) >> 16, 24)
            if self.r_valid[k] and 32768 <= q <= 98304 and self.fault != "newton":
                self.r[k] = sat("r_leg", self.accumulate("mac_wrap", self.r[k] * q) >> 16, 24)
            else:
                # Stop on a leg sum outside the seed's range, which the star's limit should rule out.
                if not LEG_SUM_RANGE[0] <= total < LEG_SUM_RANGE[1]:
                    raise ValueError(f"leg sum {total} of phase {'abc'[k]} outside the seed's range")
                self.r[k] = 1 << (37 - leading_one(total))
                first_seed = first_seed or not self.r_valid[k]
                self.r_valid[k] = True
                seeded = True
            leg_sum.append(total)

        # series conductances and their sum
        series = [sat("y", (self.r[k] * gain) >> 17, 24) for k in range(3)]
        series_sum = sat("sy", self.accumulate("mac_wrap", sum(self.r[k] * gain for k in range(3))) >> 17, 24)

        # torque
        product = (values["i_q"] * sat("b18", values["psi_d"] >> 6, 18)
                   - values["i_d"] * sat("b18", values["psi_q"] >> 6, 18))
        power = sat("p", self.accumulate("mac_wrap", product) >> 16, 24)
        torque = sat("torque", (power * self.registers["K_TQ"]) >> 20, 16)

        # injection of the left-out current on the clipped axis
        c = [sat("b18", x, 18) for x in coefficients.c]
        s = [sat("b18", x, 18) for x in coefficients.s]
        turn = c if values["d_clipped"] else [-x for x in s]
        drawn = clamp(values["drawn"], -(1 << 21), (1 << 21) - 1)
        # Keep x_k whole at 2^-28 A, so its part below 2^-12 A enters the current's fraction. The product of the
        # clamped D and an 18-bit coefficient stays within 2^38, and the third injection within 2^39.
        injection = [drawn * turn[k] for k in range(2)]
        if self.fault == "injection":
            injection = [(x >> 16) << 16 for x in injection]
        injection.append(-(injection[0] + injection[1]))

        return {
            "values": values, "gain": gain, "s": leg_sum, "r": list(self.r), "y": series,
            "sy": series_sum, "torque": torque, "x": injection, "seeded": seeded, "first_seed": first_seed,
        }

    def part_b2(self, stage, injection):
        sat = self.sat
        values = stage["values"]
        coefficients = values["coefficients"]
        c = [sat("b18", x, 18) for x in coefficients.c]
        s = [sat("b18", x, 18) for x in coefficients.s]
        y = stage["y"]

        # reciprocal of the sum
        self.rs = divide(1 << 27, max(stage["sy"], 1024), 18)

        # weights
        nu = [sat("nu", (y[k] * self.rs) >> 10, 24) for k in range(3)]

        # phase back-EMF and its weighted sum
        e = [sat("e_phase", self.accumulate("mac_wrap", values["e_d_phase"] * c[k] - values["e_q_phase"] * s[k]) >> 16,
                 24) for k in range(3)]
        weighted = sat("ey", self.accumulate("mac_wrap", sum(y[k] * sat("b18", e[k] >> 6, 18) for k in range(3))) >> 11,
                       24)
        en = sat("en", (weighted * self.rs) >> 10, 24)

        # settle count
        # Only the seeds of invalid reciprocals load the count, so a set is committed in every step from the first
        # commit on, whatever the inputs do.
        if stage["first_seed"]:
            self.settle = SETTLE_STEPS
        elif self.settle:
            self.settle -= 1

        limit = (1 << 18) - 1
        companion = CompanionSet(
            [clamp(x, 0, limit) for x in y],
            [clamp(x, 0, limit) for x in nu],
            clamp(self.rs, 0, limit),
            e,
            en,
            injection,
        )
        return companion, self.settle == 0, stage["seeded"]


class Engine:
    def __init__(self, memories, registers, lanes, plant, fault=None):
        self.memories = {name: list(memories[name]) for name in MEMORY_NAMES}
        self.registers = dict(registers)
        self.lanes = lanes
        self.machine_cycles = 72 // lanes
        self.plant = plant
        self.fault = fault

        self.saturation = Saturation()
        self.averager = GateAverager()
        self.solver = SwitchSolver(self.saturation, fault)
        self.machine = MachineModel(self.memories, self.registers, self.saturation, fault)

        self.time = 0
        self.switch_count = 0
        self.machine_count = 0
        self.previous_levels = 0
        self.latched_set = None
        self.flags = Counter()

        # volt-second accumulators and the held take
        self.entries = []
        self.remainder = [0, 0, 0]
        self.held_take = ([0, 0, 0], 0)

        # machine step pipeline
        self.coefficients = Coefficients()
        self.stage_a = None
        self.stage_b1 = None
        self.pending_commits = []
        self.active = CompanionSet()
        self.active_step = None
        self.committed = False

        # outputs
        self.phase = []
        self.torque = []
        self.trace = []
        self.machine_trace = []
        self.halts = []

    # host side
    def write_memory(self, name, index, value):
        self.memories[name][index] = value & 0xFFFFFFFF

    def set_words(self):
        base = 8 * self.registers["SET_SELECT"]
        words = self.memories["switch_sets"]
        legs = []
        for k in range(3):
            word = words[base + k]
            diode = words[base + 3 + k]
            legs.append((word & 0xFFFF, word >> 16, diode & 0xFFFF))
        return legs

    # volt-second take
    def take(self, edge):
        totals = list(self.remainder)
        count = 0
        remaining = []
        for time, voltages in self.entries:
            if time < edge:
                for k in range(3):
                    totals[k] += voltages[k]
                count += 1
            else:
                remaining.append((time, voltages))
        self.entries = remaining
        volt_seconds = [self.saturation.sat("vs", total >> 2, 24) for total in totals]
        self.remainder = [total & 3 for total in totals]
        return volt_seconds, count

    def run(self, machine_steps, gate_source, gap=0):
        start = self.time + gap
        length = machine_steps * self.machine_cycles
        if length % SWITCH_STEP_CYCLES:
            raise ValueError("a halt must fall where a machine step and a switch slot end together")
        end = start + length
        live_in_run = 0

        # walk the edges of the run
        events = [(start + self.machine_cycles * k, 0) for k in range(machine_steps)]
        events += [(start + SWITCH_STEP_CYCLES * j, 1) for j in range(length // SWITCH_STEP_CYCLES)]
        for edge, kind in sorted(events):
            if kind == 0:
                take = self.held_take if edge == start else self.take(edge)
                self.machine_step(edge, take)
            else:
                if self.switch_step(edge, live_in_run, gate_source):
                    live_in_run += 1

        # halt with the take held
        self.held_take = self.take(end)
        self.halts.append({
            "edge": end,
            "machine_steps": self.machine_count,
            "switch_steps": self.switch_count,
            "torque_outputs": len(self.torque),
            "phase_outputs": len(self.phase),
        })
        self.time = end

    def machine_step(self, edge, take):
        index = self.machine_count
        angle, speed, _ = self.plant
        machine = self.machine

        values = machine.part_a(take, self.coefficients, to_signed(speed, 24))
        values["take"] = take
        self.coefficients = SineLookup(self.memories["sine_table"]).coefficients(angle)

        stage_b1 = None
        if self.stage_a is not None:
            r_leg = [leg[0] for leg in self.set_words()]
            stage_b1 = machine.part_b1(self.stage_a, r_leg)
            self.torque.append({"time": edge + self.machine_cycles, "step": index - 1, "value": stage_b1["torque"]})

        # The set of step m carries the injection that B1 of step m + 1 formed in this machine step.
        if self.stage_b1 is not None:
            companion, ready, seeded = machine.part_b2(self.stage_b1, stage_b1["x"])
            if seeded and self.committed:
                self.flags["reseed"] += 1
            if ready:
                self.pending_commits.append((edge + self.machine_cycles, index - 2, companion))

        self.machine_trace.append({
            "step": index, "edge": edge, "take": take, "psi_d": machine.psi_d, "psi_q": machine.psi_q,
            "i_d": machine.i_d, "i_q": machine.i_q, "g_d": machine.g_d, "g_q": machine.g_q,
            "e_d": machine.e_d, "e_q": machine.e_q, "e_d_phase": machine.e_d_phase, "e_q_phase": machine.e_q_phase,
            "r": list(machine.r), "rs": machine.rs, "phi_d": machine.phi_d, "phi_q": machine.phi_q,
            "settle": machine.settle, "b1": stage_b1,
        })
        self.stage_b1 = stage_b1
        self.stage_a = values
        self.machine_count += 1

    def overwrite_history(self):
        # Replace the phase currents by the map currents, the fault of finding R2.
        coefficients = self.stage_a["coefficients"] if self.stage_a else Coefficients()
        for k in range(3):
            value = self.machine.i_d * coefficients.c[k] - self.machine.i_q * coefficients.s[k]
            self.solver.current[k] = to_signed(value >> 16, 24)
            self.solver.fraction[k] = 0

    def switch_step(self, edge, live_in_run, gate_source):
        # commit due sets
        due = [item for item in self.pending_commits if item[0] <= edge]
        injection = [0, 0, 0]
        self.pending_commits = [item for item in self.pending_commits if item[0] > edge]
        for _, step, companion in due:
            self.active = companion
            self.committed = True
            self.active_step = step
            injection = companion.x
            if self.fault == "history":
                self.overwrite_history()

        # latch the conductance words read in this slot for the next step
        step_set = self.latched_set if self.latched_set is not None else self.set_words()
        self.latched_set = self.set_words()
        if not self.committed:
            return False

        # choose the gate word
        index = self.switch_count
        if live_in_run < 2:
            word = GateWord.hold(self.previous_levels)
        else:
            word = gate_source(index)
            if word is None:
                self.flags["underrun"] += 1
                word = GateWord.hold(self.previous_levels)
        fractions, shoot_through = self.averager.leg_fractions(word)
        for leg, flag in enumerate(shoot_through):
            if flag and live_in_run >= 2:
                self.flags[f"shoot_through_{'abc'[leg]}"] += 1

        _, _, vdc = self.plant
        currents, voltages = self.solver.step(fractions, self.active, step_set, vdc, injection)
        output_time = edge + PHASE_LATENCY
        self.entries.append((output_time, voltages))

        port_currents = [self.saturation.sat("port_current", x >> 6, 16) for x in currents]
        port_voltages = [self.saturation.sat("port_voltage", x >> 5, 16) for x in voltages]
        self.phase.append({
            "time": output_time, "step": index, "current": port_currents, "voltage": port_voltages,
            "word": word, "machine_set": self.active_step,
        })
        self.trace.append({"step": index, "edge": edge, "currents": currents, "voltages": voltages,
                           "injection": list(injection),
                           "fractions": fractions, "neutral_sum": self.solver.neutral_sum,
                           "thevenin_less_emf": self.solver.thevenin_less_emf})
        self.previous_levels = word.level
        self.switch_count += 1
        return True


def pack_phase(entry):
    voltage = 0
    current = 0
    for k in range(3):
        voltage |= (entry["voltage"][k] & 0xFFFF) << (16 * k)
        current |= (entry["current"][k] & 0xFFFF) << (16 * k)
    return (voltage << 48) | current
