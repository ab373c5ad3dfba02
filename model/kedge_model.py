"""Kedge-PTE seen from its ports: register map, model memories, edge beats
in and pose packets out.

Timing is not modelled, so the PERF_* registers read as None. A window is
processed as soon as its last beat arrives.
"""

from model import dt, lm

OKAY = 0
ERROR = 1

ID_VALUE = 0x4B505445

REG_ID = 0x1000
REG_CTRL = 0x1004
REG_STATUS = 0x1008
REG_COMMAND = 0x100C
REG_INIT_POSE = 0x1010
REG_SAMPLES = 0x1030
REG_MAX_ITER = 0x1034
REG_FOCAL = 0x1038
REG_CENTER = 0x103C
REG_NEAR_Z = 0x1040
REG_STEP_LIMIT = 0x1044
REG_FIT_LIMIT = 0x1048
REG_LAMBDA = 0x104C
REG_PIVOT_FLOOR = 0x1050
REG_MIN_ITER = 0x1054
REG_LAST_STATUS = 0x1060
REG_LAST_COST_LO = 0x1064
REG_LAST_COST_HI = 0x1068
REG_PERF_TRANSFORM = 0x106C
REG_PERF_ITERATION = 0x1070
REG_PERF_SAMPLE_SPAN = 0x1074
REG_WINDOWS = 0x1078
REG_FRAMING_ERRORS = 0x107C

# writable registers: reset value and implemented bits
CONFIG_REGISTERS = {
    REG_CTRL: (0x0000_0000, 0x0000_0003),
    REG_INIT_POSE + 0: (0, 0xFFFF_FFFF),
    REG_INIT_POSE + 4: (0, 0xFFFF_FFFF),
    REG_INIT_POSE + 8: (0, 0xFFFF_FFFF),
    REG_INIT_POSE + 12: (0, 0xFFFF_FFFF),
    REG_INIT_POSE + 16: (0, 0xFFFF_FFFF),
    REG_INIT_POSE + 20: (0, 0xFFFF_FFFF),
    REG_SAMPLES: (512, 0x0000_03FF),
    REG_MAX_ITER: (10, 0x0000_00FF),
    REG_FOCAL: (0x0800, 0x0000_FFFF),
    REG_CENTER: (0x3F80_3F80, 0xFFFF_FFFF),
    REG_NEAR_Z: (0x0000_1000, 0xFFFF_FFFF),
    REG_STEP_LIMIT: (0x0010_0100, 0xFFFF_FFFF),
    REG_FIT_LIMIT: (4, 0xFFFF_FFFF),
    REG_LAMBDA: (0x0012_0020, 0x00FF_FFFF),
    REG_PIVOT_FLOOR: (0x0010, 0x0000_FFFF),
}

# MIN_ITER exists in stepping C1 only, and the other revisions answer ERROR at its offset
STEPPING_C1_REGISTERS = {
    REG_MIN_ITER: (1, 0x0000_00FF),
}

# bit 4 of the status word, HELD, in stepping C2 only
STATUS_HELD = 1 << 4

READ_ONLY_REGISTERS = (
    REG_ID, REG_STATUS, REG_LAST_STATUS, REG_LAST_COST_LO, REG_LAST_COST_HI,
    REG_PERF_TRANSFORM, REG_PERF_ITERATION, REG_PERF_SAMPLE_SPAN,
    REG_WINDOWS, REG_FRAMING_ERRORS,
)

STATE_IDLE = 0
STATE_WAIT_WINDOW = 1

BEATS_PER_ROW = 16
ROWS = 128
BEATS_PER_WINDOW = BEATS_PER_ROW * ROWS


def signed32(value):
    value &= 0xFFFF_FFFF
    return value - (1 << 32) if value & 0x8000_0000 else value


def signed16(value):
    value &= 0xFFFF
    return value - (1 << 16) if value & 0x8000 else value


def beats_to_flags(beats):
    """2048 beat values (8 flags each, bit 0 leftmost) to 128 rows of 0/1."""
    if len(beats) != BEATS_PER_WINDOW:
        raise ValueError("a window has %d beats, not %d" % (BEATS_PER_WINDOW, len(beats)))
    flags = []
    for row in range(ROWS):
        pixels = []
        for beat in beats[row * BEATS_PER_ROW:(row + 1) * BEATS_PER_ROW]:
            pixels.extend((beat >> bit) & 1 for bit in range(8))
        flags.append(pixels)
    return flags


def flags_to_beats(flags):
    return dt.window_beats(flags)


def window_config(registers):
    """The cfg dict of lm.track_window from raw register values."""
    center = registers[REG_CENTER]
    return {
        "num_samples": registers[REG_SAMPLES],
        "max_iter": registers[REG_MAX_ITER],
        "min_iter": registers.get(REG_MIN_ITER, 1),
        "focal": registers[REG_FOCAL],
        "center_x": center & 0xFFFF,
        "center_y": (center >> 16) & 0xFFFF,
        "near_z": signed32(registers[REG_NEAR_Z]),
        "step_limit": registers[REG_STEP_LIMIT],
        "fit_limit": registers[REG_FIT_LIMIT],
        "lambda_cfg": registers[REG_LAMBDA],
        "pivot_floor": registers[REG_PIVOT_FLOOR],
    }


class KedgeModel:
    """stepping_c1 adds MIN_ITER. stepping_c2 is stepping C1 with status bit
    HELD, so it holds MIN_ITER as well."""

    def __init__(self, stepping_c1=False, stepping_c2=False):
        self.stepping_c2 = stepping_c2
        self.config_registers = dict(CONFIG_REGISTERS)
        if stepping_c1 or stepping_c2:
            self.config_registers.update(STEPPING_C1_REGISTERS)
        self.model_a = [0] * 512
        self.model_b = [0] * 512
        self.reset()

    def reset(self):
        """Core reset. The model memories keep their contents, and the HELD
        flag and LAST_STATUS are cleared."""
        self.registers = {address: value for address, (value, _) in self.config_registers.items()}
        self.pose_r = None
        self.pose_t = None
        self.held = False
        self.last_status = 0
        self.last_cost = 0
        self.windows = 0
        self.framing_errors = 0
        self.beats = []
        self.packets = []

    def host_reset(self):
        """AHB reset. It acts on the slave alone, so the registers, a window
        in progress, the HELD flag and LAST_STATUS keep their values."""

    # state

    def enabled(self):
        return (self.registers[REG_CTRL] & 1) == 1

    def model_valid(self):
        return (self.registers[REG_CTRL] & 2) == 2

    def pose_loaded(self):
        return self.pose_r is not None

    def engine_state(self):
        if self.enabled() and self.model_valid() and self.pose_loaded():
            return STATE_WAIT_WINDOW
        return STATE_IDLE

    def engine_idle(self):
        return self.engine_state() == STATE_IDLE

    def status(self):
        value = self.engine_state()
        value |= int(self.model_valid()) << 3
        value |= int(self.pose_loaded()) << 4
        value |= int(self.engine_idle()) << 5
        return value

    # host port

    def write(self, address, data, size=2):
        data &= 0xFFFF_FFFF
        if size != 2 or address & 3:
            return ERROR
        if address < 0x1000:
            if self.enabled() or not self.engine_idle():
                return ERROR
            if address < 0x0800:
                self.model_a[address >> 2] = data
            else:
                self.model_b[(address - 0x0800) >> 2] = data
            return OKAY
        if address == REG_COMMAND:
            if not self.engine_idle():
                return ERROR
            if data & 1:
                words = [signed32(self.registers[REG_INIT_POSE + 4 * i]) for i in range(6)]
                self.pose_r, self.pose_t = lm.load_pose(words)
            return OKAY
        if address not in self.config_registers:
            return ERROR
        if address == REG_SAMPLES and not 1 <= data <= 512:
            return ERROR
        if address in (REG_MAX_ITER, REG_MIN_ITER) and not 1 <= data <= 255:
            return ERROR
        self.registers[address] = data & self.config_registers[address][1]
        return OKAY

    def read(self, address, size=2):
        if size != 2 or address & 3:
            return ERROR, 0
        if address < 0x1000:
            if self.enabled() or not self.engine_idle():
                return ERROR, 0
            if address < 0x0800:
                return OKAY, self.model_a[address >> 2]
            return OKAY, self.model_b[(address - 0x0800) >> 2]
        if address in self.config_registers:
            return OKAY, self.registers[address]
        fixed = {
            REG_ID: ID_VALUE,
            REG_STATUS: self.status(),
            REG_COMMAND: 0,
            REG_LAST_STATUS: self.last_status,
            REG_LAST_COST_LO: self.last_cost & 0xFFFF_FFFF,
            REG_LAST_COST_HI: (self.last_cost >> 32) & 0xFFFF,
            REG_PERF_TRANSFORM: None,
            REG_PERF_ITERATION: None,
            REG_PERF_SAMPLE_SPAN: None,
            REG_WINDOWS: self.windows & 0xFFFF_FFFF,
            REG_FRAMING_ERRORS: self.framing_errors & 0xFFFF,
        }
        if address in fixed:
            return OKAY, fixed[address]
        return ERROR, 0

    # edge stream

    def edge_beat(self, first, flags):
        """One accepted beat. Returns a finished window's result or None."""
        if not self.beats:
            if not first:
                self.framing_errors += 1
                return None
            # the window's first beat starts the transform, which clears HELD
            self.held = False
        elif first:
            self.framing_errors += 1
        self.beats.append(flags & 0xFF)
        if len(self.beats) < BEATS_PER_WINDOW:
            return None
        beats, self.beats = self.beats, []
        return self.run_window(beats_to_flags(beats))

    def run_window(self, flags):
        """Transform and track one window from the current pose."""
        dist = dt.distance_map(flags)
        result = lm.track_window(dist, self.model_a, self.model_b,
                                 self.pose_r, self.pose_t,
                                 window_config(self.registers))
        words = [word & 0xFFFF_FFFF for word in result["words"]]
        self.held = self.held or result["held"]
        if self.stepping_c2 and self.held:
            words[6] |= STATUS_HELD
        self.pose_r = result["pose_r"]
        self.pose_t = result["pose_t"]
        self.last_status = words[6]
        self.last_cost = result["cost"] & 0xFFFF_FFFF_FFFF
        self.windows += 1
        self.packets.append(words)
        return dict(result, words=words, status=words[6], dist=dist)
