# Erding-SFP reference model

import argparse
import math
import random
import sys
from collections import deque

import numpy

WINDOW_COLUMNS = 32
WINDOW_ROWS = 64
BANK_DEPTH = 256
WINDOW_BEATS = 512

INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1

# Register map
COMMAND = 0x000
STATUS = 0x004
COLUMN_TRUNCATIONS = 0x008
ROW_TRUNCATIONS = 0x00C
VIEW_COUNT = 0x010
ROW_AMPLITUDE_BASE = 0x100

VIEW_REGISTERS = {
    "VIEW_CONTROL": (0x040, 0xF),
    "COS_BETA": (0x044, 0xFFFF),
    "SIN_BETA": (0x048, 0xFFFF),
    "SOURCE_DISTANCE": (0x04C, 0xFFFF),
    "DETECTOR_DISTANCE": (0x050, 0xFFFF),
    "ORIGIN_X": (0x054, 0xFFFF),
    "ORIGIN_Y": (0x058, 0xFFFF),
    "Z_ORIGIN": (0x05C, 0xFFFF),
    "U_OFFSET": (0x060, 0xFFFFFF),
    "V_OFFSET": (0x064, 0xFFFFFF),
    "AXIAL_SCALE": (0x068, 0xFFFF),
    "AMPLITUDE_BASE": (0x06C, 0xFFF),
    "AMPLITUDE_SLOPE": (0x070, 0xFFFF),
}
ROW_AMPLITUDE_MASK = 0xFFF

STATUS_VIEW_BUSY = 1 << 0
STATUS_COMMIT_PENDING = 1 << 1
STATUS_CORE_IN_RESET = 1 << 2
STATUS_WINDOW_CLEAR = 1 << 3
STATUS_COLUMN_TRUNCATED = 1 << 4
STATUS_ROW_TRUNCATED = 1 << 5
STATUS_STREAM_ERROR = 1 << 6
STATUS_SATURATED = 1 << 7

CONTROL_DIRECTION = 1 << 0
CONTROL_LOAD = 1 << 1
CONTROL_DRAIN = 1 << 2
CONTROL_DRAIN_CLEAR = 1 << 3

FORWARD = 0
BACKPROJECTION = 1


class SpecificationGap(Exception):
    """Raised for input whose outcome the specification leaves open."""


# Arithmetic helpers
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def round_shift(value, k):
    magnitude = (abs(value) + (1 << (k - 1))) >> k
    return -magnitude if value < 0 else magnitude


def sat32(value):
    return clamp(value, INT32_MIN, INT32_MAX)


def register_address(name):
    return VIEW_REGISTERS[name][0]


def decode_header(tdata):
    return {
        "column_x": tdata & 0x1FF,
        "column_y": (tdata >> 16) & 0x1FF,
        "first_z": (tdata >> 32) & 0x1FF,
        "voxel_count": (tdata >> 48) & 0x3FF,
    }


def encode_header(column_x, column_y, first_z, voxel_count):
    return ((column_x & 0x1FF) | ((column_y & 0x1FF) << 16)
            | ((first_z & 0x1FF) << 32) | ((voxel_count & 0x3FF) << 48))


# Column geometry
def column_geometry(regs, header):
    if isinstance(header, int):
        header = decode_header(header)
    cos_beta = signed(regs["COS_BETA"], 16)
    sin_beta = signed(regs["SIN_BETA"], 16)
    source_distance = regs["SOURCE_DISTANCE"] & 0xFFFF
    detector_distance = regs["DETECTOR_DISTANCE"] & 0xFFFF
    origin_x = signed(regs["ORIGIN_X"], 16)
    origin_y = signed(regs["ORIGIN_Y"], 16)
    z_origin = signed(regs["Z_ORIGIN"], 16)
    u_offset = signed(regs["U_OFFSET"], 24)
    v_offset = signed(regs["V_OFFSET"], 24)
    axial_scale = regs["AXIAL_SCALE"] & 0xFFFF
    amplitude_base = regs["AMPLITUDE_BASE"] & 0xFFF
    amplitude_slope = signed(regs["AMPLITUDE_SLOPE"], 16)

    # Rotate the centre
    xc = origin_x + (header["column_x"] << 6)
    yc = origin_y + (header["column_y"] << 6)
    tc = (xc * cos_beta + yc * sin_beta) >> 12
    sc = (yc * cos_beta - xc * sin_beta) >> 12

    # Place the corners
    p = (cos_beta + sin_beta) >> 7
    q = (cos_beta - sin_beta) >> 7
    corners = [(tc + p, sc + q), (tc + q, sc - p), (tc - q, sc + p), (tc - p, sc - q)]

    # Divide
    def distance(s):
        return max((source_distance << 4) - s, 256)

    corner_u = []
    for t, s in corners:
        magnitude = min(abs(t) * detector_distance * 16 // distance(s), (1 << 20) - 1)
        corner_u.append(-magnitude if t < 0 else magnitude)
    centre_distance = distance(sc)
    magnification = min((detector_distance << 16) // centre_distance, (1 << 16) - 1)

    # Sort in window coordinates
    tau = sorted(u - u_offset for u in corner_u)

    # Form the amplitude
    um = (tau[0] + tau[3]) >> 1
    amplitude = clamp(amplitude_base + ((amplitude_slope * um) >> 16), 0, 4095)

    # Find the axial edges
    voxel_height = (magnification * axial_scale) >> 10
    zb = z_origin + (header["first_z"] << 6) - 32
    first_lower_edge = ((zb * voxel_height) >> 6) - (v_offset << 8)

    return {
        "header": dict(header),
        "centre": (tc, sc),
        "corners": corners,
        "corner_u": corner_u,
        "magnification": magnification,
        "tau": tau,
        "amplitude": amplitude,
        "voxel_height": voxel_height,
        "first_lower_edge": first_lower_edge,
    }


# Transaxial integrator
def trapezoid_integral(tau):
    tau0, tau1, tau2, tau3 = tau
    w0 = tau1 - tau0
    w1 = tau2 - tau1
    w2 = tau3 - tau2
    r0 = (1 << 24) // w0 if w0 else 0
    r2 = (1 << 24) // w2 if w2 else 0
    total = (w0 << 3) + (w1 << 4) + (w2 << 3)

    def integral(x):
        if x <= tau0:
            return 0
        if x <= tau1:
            d = x - tau0
            f = min((d * r0) >> 8, 65536)
            return (d * f) >> 13
        if x <= tau2:
            return (w0 << 3) + ((x - tau1) << 4)
        if x <= tau3:
            d = tau3 - x
            f = min((d * r2) >> 8, 65536)
            return total - ((d * f) >> 13)
        return total

    return integral


def integrate(geometry, F):
    tau = geometry["tau"]
    integral = trapezoid_integral(tau)
    c0 = tau[0] >> 8

    areas = []
    for e in range(F):
        area = integral((c0 + e + 1) << 8) - integral((c0 + e) << 8)
        areas.append(clamp(area, 0, 4096))
    weights = [(geometry["amplitude"] * area + 2048) >> 12 for area in areas]

    span = ((tau[3] + 255) >> 8) - c0
    return {
        "first_column": clamp(c0, -F, WINDOW_COLUMNS),
        "unclamped_first_column": c0,
        "span": span,
        "truncated": span > F,
        "areas": areas,
        "column_weights": weights,
    }


# Axial stepper
def axial_step(column, n, row_table):
    voxel_height = column["voxel_height"]
    vb = column["first_lower_edge"] + n * voxel_height
    vt = vb + voxel_height
    if not (-(1 << 35) <= vb < (1 << 35) and -(1 << 35) <= vt < (1 << 35)):
        raise SpecificationGap("axial edge outside 36 bits")

    r0 = vb >> 16
    y1 = (r0 + 1) << 16
    truncated = False
    if vt <= y1:
        overlaps = [vt - vb, 0]
    else:
        overlaps = [y1 - vb, min(vt, y1 + 65536) - y1]
        truncated = vt > y1 + 65536

    weights = []
    for j in range(2):
        row = r0 + j
        row_amplitude = row_table[row] if 0 <= row < WINDOW_ROWS else 0
        weights.append(((overlaps[j] >> 4) * row_amplitude + 2048) >> 12)

    return {
        "first_row": clamp(r0, -2, WINDOW_ROWS),
        "unclamped_first_row": r0,
        "lower_edge": vb,
        "upper_edge": vt,
        "overlaps": [overlap >> 4 for overlap in overlaps],
        "row_weights": weights,
        "truncated": truncated,
    }


# Product lane
def lane(k, p, step, F):
    c0 = step["first_column"]
    r0 = step["first_row"]
    e = (k - c0) % F
    j = (p - r0) % 2
    column = c0 + e
    row = r0 + j
    in_window = 0 <= column < WINDOW_COLUMNS and 0 <= row < WINDOW_ROWS
    index = (column // F) * 32 + (row // 2)
    weight = (step["column_weights"][e] * step["row_weights"][j] + 2048) >> 12
    return {
        "bank": 2 * k + p,
        "column": column,
        "row": row,
        "in_window": in_window,
        "index": index,
        "word": index // 2,
        "half": index % 2,
        "weight": weight,
    }


def product(value, weight):
    return round_shift(value * weight, 4)


def voxel_step(column, integration, n, row_table):
    axial = axial_step(column, n, row_table)
    step = {
        "first_column": integration["first_column"],
        "column_weights": integration["column_weights"],
        "first_row": axial["first_row"],
        "row_weights": axial["row_weights"],
    }
    return step, axial


def bank_of_cell(column, row, F):
    return 2 * (column % F) + (row % 2), (column // F) * 32 + (row // 2)


# Block state
class ErdingSfp:

    def __init__(self, F=4):
        if F not in (4, 5):
            raise ValueError("FOOTPRINT_COLUMNS must be 4 or 5")
        self.F = F
        self.shadow = {address: 0 for address, _ in VIEW_REGISTERS.values()}
        for row in range(WINDOW_ROWS):
            self.shadow[ROW_AMPLITUDE_BASE + 4 * row] = 0
        self.pending = deque()
        self.active = None
        self.core_in_reset = False
        self.core_reset()
        self.statistics = {
            "clears": 0, "voxels": 0, "voxels_in_window": 0, "dropped_beats": 0,
            "cells": 0, "cells_in_window": 0, "saturated_high": 0, "saturated_low": 0,
        }

    # Reset the core domain
    def core_reset(self):
        self.banks = [[None] * BANK_DEPTH for _ in range(2 * self.F)]
        self.window_clear = False
        self.view_count = 0
        self.column_truncations = 0
        self.row_truncations = 0
        self.status_sticky = 0
        self.view_running = False
        self.running_flag = False
        self.saturated = False
        self.clips = []
        self.pending.clear()

    # Hold the core in reset and release it
    def set_core_reset(self, asserted):
        if asserted:
            self.core_reset()
        self.core_in_reset = asserted

    # Reset the configuration domain alone
    # The model takes a commit when its view is run, so a commit still queued here has not been taken by the core
    # and is withdrawn. The core domain, the running flag and SATURATED included, is untouched.
    def cfg_reset(self):
        for address in self.shadow:
            self.shadow[address] = 0
        self.pending.clear()

    # Access registers
    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        byte_mask = sum(0xFF << (8 * i) for i in range(4) if strobe >> i & 1)
        if address == COMMAND:
            if data & byte_mask & 1:
                self.commit()
            return
        for register_address_value, mask in VIEW_REGISTERS.values():
            if address == register_address_value:
                self.shadow[address] = ((self.shadow[address] & ~byte_mask) | (data & byte_mask)) & mask
                return
        if ROW_AMPLITUDE_BASE <= address < ROW_AMPLITUDE_BASE + 4 * WINDOW_ROWS:
            self.shadow[address] = ((self.shadow[address] & ~byte_mask) | (data & byte_mask)) & ROW_AMPLITUDE_MASK

    def read(self, address):
        address &= 0xFFC
        if address == STATUS:
            return self.status()
        if address == COLUMN_TRUNCATIONS:
            return self.column_truncations
        if address == ROW_TRUNCATIONS:
            return self.row_truncations
        if address == VIEW_COUNT:
            return self.view_count
        return self.shadow.get(address, 0)

    def status(self):
        value = self.status_sticky
        if self.view_running:
            value |= STATUS_VIEW_BUSY
        if self.pending:
            value |= STATUS_COMMIT_PENDING
        if self.core_in_reset:
            value |= STATUS_CORE_IN_RESET
        if self.window_clear:
            value |= STATUS_WINDOW_CLEAR
        if self.saturated:
            value |= STATUS_SATURATED
        return value

    # Copy the shadow at commit
    # The copy is taken when the command is written, since every later write waits until the commit takes effect.
    def commit(self):
        regs = {name: self.shadow[address] for name, (address, _) in VIEW_REGISTERS.items()}
        regs["ROW_AMPLITUDE"] = [self.shadow[ROW_AMPLITUDE_BASE + 4 * row] for row in range(WINDOW_ROWS)]
        self.pending.append(regs)

    # Window access by detector cell
    def cell(self, column, row):
        bank, index = bank_of_cell(column, row, self.F)
        return self.banks[bank][index]

    def set_cell(self, column, row, value):
        bank, index = bank_of_cell(column, row, self.F)
        self.banks[bank][index] = value

    def window_beats(self):
        beats = []
        for k in range(WINDOW_BEATS):
            row = k // 8
            beat = 0
            for i in range(4):
                value = self.cell(4 * (k % 8) + i, row)
                if value is None:
                    raise SpecificationGap("drain of an unknown accumulator")
                beat |= (value & 0xFFFFFFFF) << (32 * i)
            beats.append(beat)
        return beats

    # Start the view of the oldest pending commit
    def start_view(self):
        if not self.pending:
            raise SpecificationGap("view without a commit")
        if self.view_running:
            raise SpecificationGap("a commit takes effect only when no view is running")
        regs = self.pending.popleft()
        self.active = regs
        self.column_truncations = 0
        self.row_truncations = 0
        self.status_sticky = 0
        self.running_flag = False
        self.clips = []
        self.view_running = True
        return regs

    # Count the view and load SATURATED from the running flag
    def complete_view(self):
        if not self.view_running:
            raise SpecificationGap("completion without a running view")
        self.view_count = (self.view_count + 1) & 0xFFFF
        self.saturated = self.running_flag
        self.view_running = False

    # Run one committed view
    # With complete False the view stays running after its drain, as when a stream holds it open.
    def run_view(self, load_beats, vin_beats, complete=True):
        regs = self.start_view()
        control = regs["VIEW_CONTROL"]
        direction = control & CONTROL_DIRECTION

        # Clear
        if direction == FORWARD and not control & CONTROL_LOAD and not self.window_clear:
            for bank in self.banks:
                for index in range(BANK_DEPTH):
                    bank[index] = 0
            self.window_clear = True
            self.statistics["clears"] += 1

        # Load
        if control & CONTROL_LOAD:
            if len(load_beats) != WINDOW_BEATS:
                raise SpecificationGap("a load takes exactly 512 beats")
            for k, (beat, last) in enumerate(load_beats):
                if last != (k == WINDOW_BEATS - 1):
                    self.status_sticky |= STATUS_STREAM_ERROR
                for i in range(4):
                    self.set_cell(4 * (k % 8) + i, k // 8, signed(beat >> (32 * i), 32))
            self.window_clear = False
        elif load_beats:
            raise SpecificationGap("load beats for a view without LOAD")

        # Voxel pass
        vout_beats = self.voxel_pass(regs, direction, vin_beats)
        if direction == FORWARD:
            self.window_clear = False

        # Drain
        drain_beats = []
        if control & CONTROL_DRAIN:
            drain_beats = self.window_beats()
            if control & CONTROL_DRAIN_CLEAR:
                for bank in self.banks:
                    for index in range(BANK_DEPTH):
                        if bank[index] is not None:
                            bank[index] = 0
                self.window_clear = True

        if complete:
            self.complete_view()
        return vout_beats, drain_beats

    def voxel_pass(self, regs, direction, vin_beats):
        F = self.F
        row_table = regs["ROW_AMPLITUDE"]
        vout_beats = []
        remaining = 0
        column = integration = None
        n = 0
        voxel_number = 0
        ended = False

        for position, (tuser, tlast, tdata) in enumerate(vin_beats):
            if ended:
                raise SpecificationGap("beats after the end of the voxel pass")

            # Parse a header
            if tuser:
                header = decode_header(tdata)
                if header["voxel_count"] == 0 or tlast:
                    self.status_sticky |= STATUS_STREAM_ERROR
                    self.statistics["dropped_beats"] += 1
                    continue
                if remaining:
                    self.status_sticky |= STATUS_STREAM_ERROR
                column = column_geometry(regs, header)
                integration = integrate(column, F)
                if integration["truncated"]:
                    self.column_truncations = min(self.column_truncations + 1, 0xFFFF)
                    self.status_sticky |= STATUS_COLUMN_TRUNCATED
                remaining = header["voxel_count"]
                n = 0
                continue

            # Drop an unannounced voxel
            # Keep the pass running after a dropped beat with tlast, because only an announced voxel beat ends it.
            if not remaining:
                self.status_sticky |= STATUS_STREAM_ERROR
                self.statistics["dropped_beats"] += 1
                continue

            # Step the voxel
            step, axial = voxel_step(column, integration, n, row_table)
            if axial["truncated"]:
                self.row_truncations = min(self.row_truncations + 1, 0xFFFF)
                self.status_sticky |= STATUS_ROW_TRUNCATED
            self.statistics["voxels"] += 1

            # Update the banks
            cells_before = self.statistics["cells_in_window"]
            if direction == FORWARD:
                self.forward_voxel(step, signed(tdata, 16), voxel_number)
            else:
                total = self.backprojection_voxel(step, signed(tdata, 32), voxel_number)
                vout_beats.append((tlast, total & 0xFFFFFFFF))
            if self.statistics["cells_in_window"] > cells_before:
                self.statistics["voxels_in_window"] += 1

            n += 1
            voxel_number += 1
            remaining -= 1
            ended = bool(tlast)

        if not ended:
            raise SpecificationGap("voxel pass without a tlast beat")
        return vout_beats

    def forward_voxel(self, step, voxel, voxel_number):
        F = self.F
        for k in range(F):
            for p in range(2):
                cell = lane(k, p, step, F)
                self.statistics["cells"] += 1
                if not cell["in_window"]:
                    continue
                self.statistics["cells_in_window"] += 1
                accumulator = self.banks[cell["bank"]][cell["index"]]
                if accumulator is None:
                    raise SpecificationGap("update of an unknown accumulator")
                total = accumulator + product(voxel, cell["weight"])
                self.count_saturation(total, voxel_number, cell["bank"])
                self.banks[cell["bank"]][cell["index"]] = sat32(total)

    def backprojection_voxel(self, step, running, voxel_number):
        F = self.F
        products = 0
        for k in range(F):
            for p in range(2):
                cell = lane(k, p, step, F)
                self.statistics["cells"] += 1
                if not cell["in_window"]:
                    continue
                self.statistics["cells_in_window"] += 1
                accumulator = self.banks[cell["bank"]][cell["index"]]
                if accumulator is None:
                    raise SpecificationGap("sample read of an unknown accumulator")
                products += product(signed(accumulator, 16), cell["weight"])
        total = running + products
        self.count_saturation(total, voxel_number, None)
        return sat32(total)

    # Count a clip and set the running flag
    # A clip is an add whose exact result lies outside 32 bits. A result of exactly 2^31 - 1 or -2^31 is not one.
    def count_saturation(self, total, voxel_number, bank):
        if total > INT32_MAX:
            self.statistics["saturated_high"] += 1
            self.clips.append((voxel_number, bank, "high"))
        elif total < INT32_MIN:
            self.statistics["saturated_low"] += 1
            self.clips.append((voxel_number, bank, "low"))
        else:
            return
        self.running_flag = True


# Floating-point form
def float_geometry(regs, header):
    cos_beta = signed(regs["COS_BETA"], 16) / 2 ** 14
    sin_beta = signed(regs["SIN_BETA"], 16) / 2 ** 14
    source_distance = (regs["SOURCE_DISTANCE"] & 0xFFFF) / 16
    detector_distance = (regs["DETECTOR_DISTANCE"] & 0xFFFF) / 16
    x = signed(regs["ORIGIN_X"], 16) / 64 + header["column_x"]
    y = signed(regs["ORIGIN_Y"], 16) / 64 + header["column_y"]
    u_offset = signed(regs["U_OFFSET"], 24) / 256
    v_offset = signed(regs["V_OFFSET"], 24) / 256

    # Project the corners
    corner_u = []
    corner_terms = []
    for dx, dy in ((0.5, 0.5), (0.5, -0.5), (-0.5, 0.5), (-0.5, -0.5)):
        t = (x + dx) * cos_beta + (y + dy) * sin_beta
        s = (y + dy) * cos_beta - (x + dx) * sin_beta
        distance = source_distance - s
        corner_u.append(detector_distance * t / distance)
        corner_terms.append((corner_u[-1], detector_distance / distance, distance))
    s_centre = y * cos_beta - x * sin_beta
    magnification = detector_distance / (source_distance - s_centre)
    tau = sorted(u - u_offset for u in corner_u)

    # Form amplitude and axial edges
    um = (tau[0] + tau[3]) / 2
    amplitude = (regs["AMPLITUDE_BASE"] & 0xFFF) / 4096 + signed(regs["AMPLITUDE_SLOPE"], 16) / 2 ** 20 * um
    amplitude = clamp(amplitude, 0.0, 4095 / 4096)
    voxel_height = magnification * (regs["AXIAL_SCALE"] & 0xFFFF) / 2 ** 14
    z_lower = signed(regs["Z_ORIGIN"], 16) / 64 + header["first_z"] - 0.5
    return {
        "corner_u": corner_u,
        "corner_terms": corner_terms,
        "magnification": magnification,
        "tau": tau,
        "amplitude": amplitude,
        "voxel_height": voxel_height,
        "first_lower_edge": z_lower * voxel_height - v_offset,
    }


def float_column_areas(tau, first_column, F, samples=8192):
    offsets = (numpy.arange(samples) + 0.5) / samples
    areas = []
    for e in range(F):
        x = first_column + e + offsets
        footprint = numpy.interp(x, tau, [0.0, 1.0, 1.0, 0.0], left=0.0, right=0.0)
        areas.append(float(footprint.mean()))
    return areas


def float_row_overlaps(lower, upper, first_row):
    return [max(0.0, min(upper, row + 1) - max(lower, row)) for row in (first_row, first_row + 1)]


# Self-check against floating point
def random_check_registers(generator):
    beta = generator.uniform(0, 2 * math.pi)
    source_distance = generator.uniform(300, 700)
    magnification = generator.uniform(1.3, 2.2)
    regs = {
        "VIEW_CONTROL": 0,
        "COS_BETA": round(math.cos(beta) * 2 ** 14) & 0xFFFF,
        "SIN_BETA": round(math.sin(beta) * 2 ** 14) & 0xFFFF,
        "SOURCE_DISTANCE": round(source_distance * 16),
        "DETECTOR_DISTANCE": round(source_distance * magnification * 16),
        "ORIGIN_X": round(-255.5 * 64) & 0xFFFF,
        "ORIGIN_Y": round(-255.5 * 64) & 0xFFFF,
        "Z_ORIGIN": round(-255.5 * 64) & 0xFFFF,
        "U_OFFSET": round(generator.uniform(-300, 270) * 256) & 0xFFFFFF,
        "V_OFFSET": round(generator.uniform(-300, 240) * 256) & 0xFFFFFF,
        "AXIAL_SCALE": round(generator.uniform(0.3, 0.7) * 2 ** 14),
        "AMPLITUDE_BASE": generator.randrange(1024, 4096),
        "AMPLITUDE_SLOPE": generator.randrange(-4000, 4000) & 0xFFFF,
    }
    regs["ROW_AMPLITUDE"] = [generator.randrange(2048, 4096) for _ in range(WINDOW_ROWS)]
    return regs


CHECK_TOLERANCES = {
    "corner u": 1.0,
    "magnification": 2,
    "column area": 3,
    "column weight": 3,
    "row overlap": 1,
    "row weight": 1.5,
}


def self_check(columns, seed):
    generator = random.Random(seed)
    worst = {name: 0.0 for name in CHECK_TOLERANCES}
    worst_edge_ratio = 0.0
    worst_corner_lsb = 0.0
    worst_edge_lsb = 0.0
    failures = 0
    F = 5

    print(f"checking {columns} random columns against the floating-point form")
    for index in range(columns):
        regs = random_check_registers(generator)
        header = {
            "column_x": generator.randrange(96, 416),
            "column_y": generator.randrange(96, 416),
            "first_z": generator.randrange(0, 448),
            "voxel_count": 64,
        }
        fixed = column_geometry(regs, header)
        reference = float_geometry(regs, header)
        errors = {name: 0.0 for name in CHECK_TOLERANCES}

        # Compare corner projections and magnification
        # Bound each corner by 2 LSB lost in t and in s, scaled by the divide, plus 1 LSB for the divide itself.
        fixed_tau = [value / 256 for value in fixed["tau"]]
        corner_bound = max(2 * magnification + 2 * abs(u) / distance + 1
                           for u, magnification, distance in reference["corner_terms"])
        corner_error = max(abs(a - b) * 256 for a, b in zip(fixed_tau, reference["tau"]))
        worst_corner_lsb = max(worst_corner_lsb, corner_error)
        errors["corner u"] = corner_error / corner_bound
        errors["magnification"] = abs(fixed["magnification"] / 4096 - reference["magnification"]) * 4096

        # Compare areas and weights on the fixed corners
        integration = integrate(fixed, F)
        reference_areas = float_column_areas(fixed_tau, integration["unclamped_first_column"], F)
        amplitude = fixed["amplitude"] / 4096
        for e in range(F):
            errors["column area"] = max(errors["column area"],
                                        abs(integration["areas"][e] / 4096 - reference_areas[e]) * 4096)
            errors["column weight"] = max(errors["column weight"],
                                          abs(integration["column_weights"][e] / 4096
                                              - amplitude * reference_areas[e]) * 4096)

        # Compare row overlaps and weights on the fixed edges
        for n in (0, 1, 31, 63):
            axial = axial_step(fixed, n, regs["ROW_AMPLITUDE"])
            r0 = axial["unclamped_first_row"]
            lower = axial["lower_edge"] / 65536
            upper = axial["upper_edge"] / 65536
            overlaps = float_row_overlaps(lower, min(upper, r0 + 2), r0)
            for j in range(2):
                row = r0 + j
                row_amplitude = regs["ROW_AMPLITUDE"][row] / 4096 if 0 <= row < WINDOW_ROWS else 0.0
                errors["row overlap"] = max(errors["row overlap"],
                                            abs(axial["overlaps"][j] / 4096 - overlaps[j]) * 4096)
                errors["row weight"] = max(errors["row weight"],
                                           abs(axial["row_weights"][j] / 4096 - overlaps[j] * row_amplitude) * 4096)

        # Compare the first lower edge against its format bound
        # The bound grows with distance from z = 0, because M keeps 12 fraction bits and h is scaled by z.
        edge_error = abs(fixed["first_lower_edge"] / 65536 - reference["first_lower_edge"])
        z_lower = abs(signed(regs["Z_ORIGIN"], 16) / 64 + header["first_z"] - 0.5)
        axial_scale = regs["AXIAL_SCALE"] / 2 ** 14
        edge_bound = (z_lower + 1) * (2 * axial_scale / 4096 + 1 / 65536) + 2 / 65536
        worst_edge_ratio = max(worst_edge_ratio, edge_error / edge_bound)
        worst_edge_lsb = max(worst_edge_lsb, edge_error * 65536)

        for name, value in errors.items():
            worst[name] = max(worst[name], value)
            if value > CHECK_TOLERANCES[name]:
                failures += 1
                if failures <= 5:
                    unit = "of its bound" if name == "corner u" else "LSB"
                    print(f"  column {index}: {name} off by {value:.2f} {unit}")
        if (index + 1) % 1000 == 0:
            print(f"  {index + 1} columns checked")

    print("worst error against floating point (LSB):")
    print(f"  {'corner u':16s} {worst_corner_lsb:8.3f}   {worst['corner u']:.3f} of its bound, tolerance 1")
    for name, value in worst.items():
        if name != "corner u":
            print(f"  {name:16s} {value:8.3f}   tolerance {CHECK_TOLERANCES[name]}")
    print(f"  {'first lower edge':16s} {worst_edge_lsb:8.1f}   {worst_edge_ratio:.3f} of its bound, tolerance 1")
    if worst_edge_ratio > 1:
        failures += 1
    if failures:
        print(f"CHECK FAILED: {failures} comparisons outside tolerance")
        return 1
    print("CHECK PASSED")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Erding-SFP reference model")
    parser.add_argument("--check", action="store_true", help="compare fixed against floating point")
    parser.add_argument("--columns", type=int, default=5000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.check:
        return self_check(arguments.columns, arguments.seed)
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
