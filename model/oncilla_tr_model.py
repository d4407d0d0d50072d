from dataclasses import dataclass, replace

import numpy as np

# BLOCK GEOMETRY
TILES = 16
SYMBOLS = 8
POLARIZATIONS = 2
COMPONENTS = 2
POSITIONS = {1: (4,), 2: (2, 5), 3: (2, 3, 5)}
TILE_POSITIONS = POSITIONS[2]
BUS_BITS = TILES * SYMBOLS * POLARIZATIONS * COMPONENTS * 8
BUS_BYTES = BUS_BITS // 8

# PIPELINE
STAGE9_DELAY = 8  # edges from the input register to the stage-9 registers
LATENCY = 12  # edges from the input register to phase_code, both counted
TILE_CONFIG_DELAY = 2  # edges from a tile configuration write to its first block

# REGISTER MAP
ID = 0x000
CONTROL = 0x001
COEF = 0x002
THRESHOLD = 0x003
RADIUS0 = 0x004
RADIUS1 = 0x005
RADIUS2 = 0x006
GAIN = 0x007
INTEG_LOAD = 0x008
PHASE_LOAD = 0x009
LOAD = 0x00A
INTEGRATOR = 0x00B
PHASE = 0x00C
LOCK_WINDOW = 0x00D
LOCK_ERROR_SUM = 0x00E
LOCK_ABS_SUM = 0x00F
LOCK_WINDOWS = 0x010
TRACE_CONTROL = 0x011
TRACE_STATUS = 0x012
TRACE = 0x040
TRACE_ENTRIES = 64
TRACE_STATUS_DONE = TRACE_ENTRIES << 8 | 0x4  # done, all entries written

MASK32 = (1 << 32) - 1


# FIXED-POINT HELPERS
def rnd(x, k):
    """Round half up and drop k bits, floor((x + 2^(k-1)) / 2^k), with rnd(x, 0) = x."""
    if k == 0:
        return x
    return (x + (1 << (k - 1))) >> k


def saturate(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(x, low), high)


def wrap32(x):
    x &= MASK32
    return x - (1 << 32) if x >> 31 else x


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned32(x):
    return x & MASK32


# CONFIGURATION
@dataclass(frozen=True)
class Config:
    coef1: int = 64
    coef2: int = -8
    threshold1: int = 6144
    threshold2: int = 14336
    radius0: int = 2048
    radius1: int = 10240
    radius2: int = 18432
    kp: int = 4
    ki: int = 10
    lock_window: int = 0x3FF  # window length - 1, in valid cycles

    def __post_init__(self):
        for name in ("coef1", "coef2"):
            assert -128 <= getattr(self, name) <= 127, name
        for name in ("threshold1", "threshold2", "radius0", "radius1", "radius2", "lock_window"):
            assert 0 <= getattr(self, name) <= 0xFFFF, name
        for name in ("kp", "ki"):
            assert 0 <= getattr(self, name) <= 31, name

    def registers(self):
        """Register values (address: 32-bit word) that hold this configuration."""
        return {
            COEF: (self.coef2 & 0xFF) << 8 | (self.coef1 & 0xFF),
            THRESHOLD: self.threshold2 << 16 | self.threshold1,
            RADIUS0: self.radius0,
            RADIUS1: self.radius1,
            RADIUS2: self.radius2,
            GAIN: self.ki << 8 | self.kp,
            LOCK_WINDOW: self.lock_window,
        }

    def written(self, address, value):
        """The configuration after a write of value to address; other addresses leave it unchanged."""
        if address == COEF:
            return replace(self, coef1=signed(value, 8), coef2=signed(value >> 8, 8))
        if address == THRESHOLD:
            return replace(self, threshold1=value & 0xFFFF, threshold2=value >> 16 & 0xFFFF)
        if address == RADIUS0:
            return replace(self, radius0=value & 0xFFFF)
        if address == RADIUS1:
            return replace(self, radius1=value & 0xFFFF)
        if address == RADIUS2:
            return replace(self, radius2=value & 0xFFFF)
        if address == GAIN:
            return replace(self, kp=value & 0x1F, ki=value >> 8 & 0x1F)
        if address == LOCK_WINDOW:
            return replace(self, lock_window=value & 0xFFFF)
        return self


RESET_CONFIG = Config()
TILE_CONFIG_ADDRESSES = (COEF, THRESHOLD, RADIUS0, RADIUS1, RADIUS2)


# CONFIGURATION CHANGES IN TRAFFIC
def first_block(address, write_edge):
    """Edge that registers the first block computed with a write performed at write_edge.

    A tile configuration write reaches the tiles two edges later. The gains act at stage 9,
    so they also apply to blocks already registered up to seven edges before the write.
    """
    if address in TILE_CONFIG_ADDRESSES:
        return write_edge + TILE_CONFIG_DELAY
    if address == GAIN:
        return write_edge - (STAGE9_DELAY - 1)
    raise ValueError(f"a write of 0x{address:03x} has no block-exact effect")


def block_configs(config, changes, blocks):
    """Configuration of each block 0 to blocks - 1.

    changes lists (block, address, value), where block is the first block computed with the value.
    """
    configs = []
    pending = sorted(changes, key=lambda change: change[0])
    for block in range(blocks):
        while pending and pending[0][0] <= block:
            _, address, value = pending.pop(0)
            config = config.written(address, value)
        configs.append(config)
    return configs


# BUS PACKING
def unpack_bus(data):
    """Samples [..., tile, symbol, polarization, component] from bus bytes [..., 512], byte 0 = eq_data[7:0]."""
    data = np.asarray(data, dtype=np.uint8)
    samples = data.view(np.int8).astype(np.int64)
    return samples.reshape(data.shape[:-1] + (TILES, SYMBOLS, POLARIZATIONS, COMPONENTS))


def pack_bus(samples):
    """Bus bytes [..., 512] from samples [..., tile, symbol, polarization, component]."""
    samples = np.asarray(samples, dtype=np.int64)
    assert samples.min(initial=0) >= -128 and samples.max(initial=0) <= 127
    flat = samples.reshape(samples.shape[:-4] + (BUS_BYTES,))
    return flat.astype(np.int8).view(np.uint8)


def bus_to_hex(data):
    """eq_data as 1024 hex digits, most significant first."""
    return bytes(np.asarray(data, dtype=np.uint8)[::-1]).hex()


def hex_to_bus(text):
    raw = bytes.fromhex(text.strip())
    assert len(raw) == BUS_BYTES
    return np.frombuffer(raw[::-1], dtype=np.uint8).copy()


def symbols_to_samples(x, y):
    """Samples [cycle, tile, symbol, polarization, component] from complex integer symbol streams.

    Stream symbol 128c + 8t + s goes to cycle c, tile t, symbol s.
    """
    cycles = len(x) // (TILES * SYMBOLS)
    stacked = np.stack(
        [np.real(x), np.imag(x), np.real(y), np.imag(y)], axis=-1
    ).astype(np.int64)[: cycles * TILES * SYMBOLS]
    return stacked.reshape(cycles, TILES, SYMBOLS, POLARIZATIONS, COMPONENTS)


# TILE DATA PATH
def tile_terms(samples, config=RESET_CONFIG, positions=TILE_POSITIONS):
    """Intermediate values of every position, shaped [..., tile, position, polarization(, component)]."""
    samples = np.asarray(samples, dtype=np.int64)
    steps = []
    for n in positions:
        a1 = samples[..., n + 1, :, :] - samples[..., n - 1, :, :]
        a2 = samples[..., n + 2, :, :] - samples[..., n - 2, :, :]
        d = config.coef1 * a1 + config.coef2 * a2
        dr = rnd(d, 6)

        y = samples[..., n, :, :]
        pw = y[..., 0] * y[..., 0] + y[..., 1] * y[..., 1]
        r2 = np.where(pw < config.threshold1, config.radius0,
                      np.where(pw < config.threshold2, config.radius1, config.radius2))
        m = pw - r2
        e = y * m[..., None]
        er = rnd(e, 12)

        q = er[..., 0] * dr[..., 0] + er[..., 1] * dr[..., 1]
        qr = rnd(q, 8)
        steps.append(dict(a1=a1, a2=a2, d=d, dr=dr, pw=pw, r2=r2, m=m, e=e, er=er, q=q, qr=qr))

    # position axis goes in front of the polarization axis
    position_axis = samples.ndim - 3
    return {key: np.stack([step[key] for step in steps], axis=position_axis) for key in steps[0]}


def tile_results(samples, config=RESET_CONFIG, positions=TILE_POSITIONS):
    """Tile results (s19) [..., tile]."""
    qr = tile_terms(samples, config, positions)["qr"]
    return qr.sum(axis=(-2, -1))


def block_errors(samples, config=RESET_CONFIG, positions=TILE_POSITIONS):
    """Sum of the sixteen tile results (s23) for each block [...]."""
    return tile_results(samples, config, positions).sum(axis=-1)


def block_errors_by_block(samples, configs, positions=TILE_POSITIONS):
    """Block errors [block] of samples [block, ...], block k computed with configs[k]."""
    errors = np.zeros(len(configs), dtype=np.int64)
    start = 0
    while start < len(configs):
        end = start + 1
        while end < len(configs) and configs[end] == configs[start]:
            end += 1
        errors[start:end] = block_errors(samples[start:end], configs[start], positions)
        start = end
    return errors


# GAIN SHIFTS
def gain_inputs(err, kp, ki):
    """Stage-9 proportional and integral inputs, rnd(err * 256, kp) and rnd(err * 256, ki)."""
    return rnd(err * 256, kp), rnd(err * 256, ki)


# LOOP
@dataclass
class LoopState:
    integ: int = 0
    prop: int = 0
    u: int = 0
    phase: int = 0

    @property
    def phase_code(self):
        return unsigned32(self.phase) >> 22


def loop_edge(state, valid9, prop_in, int_in, hold=False, load_integ=False, load_phase=False,
              integ_load=0, phase_load=0):
    """One compute edge of stages 10 to 12 from the stage-9 registers seen before the edge."""
    if load_integ:
        integ = wrap32(integ_load)
    elif hold or not valid9:
        integ = state.integ
    else:
        integ = saturate(state.integ + int_in, 32)

    prop = prop_in if valid9 else 0
    u = wrap32(state.integ + state.prop)

    if load_phase:
        phase = wrap32(phase_load)
    elif hold:
        phase = state.phase
    else:
        phase = wrap32(state.phase + state.u)

    return LoopState(integ, prop, u, phase)


# BLOCK
@dataclass
class Run:
    """Per-edge values of a run; index k is the value just after edge k."""
    valid: np.ndarray  # eq_valid sampled at edge k
    valid9: np.ndarray
    err9: np.ndarray  # stage-9 err, 0 while valid9 is low
    integ: np.ndarray
    prop: np.ndarray
    u: np.ndarray
    phase: np.ndarray
    phase_code: np.ndarray


def simulate(errors, valid, config=RESET_CONFIG, hold=None, load_integ=None, load_phase=None,
             integ_load=0, phase_load=0, state=None, configs=None):
    """Cycle model from the input register to phase_code.

    errors[k] is the block error of the data applied for edge k (ignored where valid[k] is 0).
    The pipeline is empty before edge 0 and the loop starts from state (reset values by default).
    hold, load_integ and load_phase are the control values seen at each edge.
    configs, where given, holds the configuration of each block, and its gains replace those
    of config for that block at stage 9.
    """
    edges = len(valid)
    valid = np.asarray(valid, dtype=bool)
    errors = np.asarray(errors, dtype=np.int64)
    hold = np.zeros(edges, dtype=bool) if hold is None else np.asarray(hold, dtype=bool)
    load_integ = np.zeros(edges, dtype=bool) if load_integ is None else np.asarray(load_integ, dtype=bool)
    load_phase = np.zeros(edges, dtype=bool) if load_phase is None else np.asarray(load_phase, dtype=bool)
    state = LoopState() if state is None else state

    valid9 = np.zeros(edges, dtype=bool)
    err9 = np.zeros(edges, dtype=np.int64)
    valid9[STAGE9_DELAY:] = valid[: max(edges - STAGE9_DELAY, 0)]
    err9[STAGE9_DELAY:] = np.where(valid, errors, 0)[: max(edges - STAGE9_DELAY, 0)]

    gains = np.array([(config.kp, config.ki)] * edges, dtype=np.int64).reshape(edges, 2)
    if configs is not None:
        assert len(configs) == edges
        blocks = [(block.kp, block.ki) for block in configs[: max(edges - STAGE9_DELAY, 0)]]
        gains[STAGE9_DELAY:] = np.array(blocks, dtype=np.int64).reshape(-1, 2)

    record = {key: np.zeros(edges, dtype=np.int64) for key in ("integ", "prop", "u", "phase", "phase_code")}
    stage9_valid, stage9_prop, stage9_int = False, 0, 0
    for k in range(edges):
        state = loop_edge(state, stage9_valid, stage9_prop, stage9_int, hold[k], load_integ[k],
                          load_phase[k], integ_load, phase_load)
        stage9_valid = bool(valid9[k])
        stage9_prop, stage9_int = gain_inputs(int(err9[k]), int(gains[k, 0]), int(gains[k, 1]))
        record["integ"][k] = state.integ
        record["prop"][k] = state.prop
        record["u"][k] = state.u
        record["phase"][k] = state.phase
        record["phase_code"][k] = state.phase_code

    return Run(valid, valid9, err9, **record)


# LOCK MONITOR
@dataclass
class LockSnapshot:
    edge: int  # the snapshot is readable after this edge
    error_sum: int
    abs_sum: int
    windows: int


def lock_monitor(run, window):
    """Snapshots of the saturating err and abs(err) sums over windows of window + 1 valid cycles.

    The window starts empty before edge 0. Each sum saturates at every addition.
    """
    snapshots = []
    count = 0
    error_sum = 0
    abs_sum = 0
    windows = 0
    for k in np.flatnonzero(run.valid9):
        err = int(run.err9[k])
        error_sum = saturate(error_sum + err, 32)
        abs_sum = saturate(abs_sum + abs(err), 32)
        if count == window:
            windows = (windows + 1) & MASK32
            snapshots.append(LockSnapshot(int(k) + 1, error_sum, abs_sum, windows))
            count = 0
            error_sum = 0
            abs_sum = 0
        else:
            count += 1
    return snapshots


# TRACE
def trace_entry(valid9, err9, phase_code):
    error_field = saturate(int(err9), 14) if valid9 else 0
    return (error_field & 0x3FFF) << 10 | int(phase_code)


def trace_capture(run):
    """Trace entries when armed before edge 0 with trigger 1 (first cycle with valid9 = 1).

    Entry i is written at edge k0 + i + 1 from the stage-9 registers and phase_code held
    after edge k0 + i, where k0 is the first edge after which valid9 is 1.
    """
    first = np.flatnonzero(run.valid9)
    assert len(first) > 0, "no valid cycle reaches stage 9"
    start = int(first[0])
    assert start + TRACE_ENTRIES <= len(run.valid9), "run ends before the trace is full"
    return [trace_entry(run.valid9[k], run.err9[k], run.phase_code[k])
            for k in range(start, start + TRACE_ENTRIES)]

