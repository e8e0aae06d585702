# ===========================================================================
# params.py  Constants shared by the model and the RTL
# ===========================================================================

import math

# ---------------------------------------------------------------------------
# Constants of rtl/bf_pkg.sv
# ---------------------------------------------------------------------------

# array
ELEMENTS          = 128
CARDS             = 8
CHANNELS          = 16
BEAMS             = 4
SAMPLE_BITS       = 14

# card link
FRAME_BITS        = 128
SEQ_BITS          = 8
LINK_LAG          = 32
ALIGN_DEPTH       = 64
LOCK_FRAMES       = 4
UNLOCK_FRAMES     = 4
CRC_POLY          = 0x07
CRC_INIT          = 0xFF

# demodulator
FIR_TAPS          = 20
FIR_COEF_BITS     = 18
FIR_SHIFT         = 16
CAL_SHIFT         = 14
BB_BITS           = 16

# beams
READ_LAG          = 11
INTERP_PHASES     = 64
INTERP_TAPS       = 4
INTERP_SHIFT      = 14
INTERP_OUT_BITS   = 18
BEAM_SHIFT        = 22
SOUND_MIN         = 20800
SOUND_MAX         = 27200
KNUM              = 71179699218
COEF_BITS         = 41

# autocorrelator
WINDOW_MAX        = 256
CELL_LENGTH_MIN   = 4
CELL_LENGTH_MAX   = 64
CELLS_MAX         = 256
CODE_LENGTH_MAX   = 64
LONG_LAG_MAX      = 512
RECORD_SHIFT      = 15
CORDIC_STEPS      = 18

# records and queue
RECORD_WORDS      = 7
QUEUE_WORDS       = 16384
CAPTURE_DEPTH     = 512
TYPE_CELL         = 0x1
TYPE_HEADER       = 0x2
TYPE_TRAILER      = 0x3

# ping schedule
CUTOFF            = 16
BLANKING_MIN      = 16
PERIOD_MARGIN     = 64

# host port
CMD_READ          = 0xEB
CMD_WRITE         = 0x02
DUMMY_CLOCKS      = 16
ST_OK             = 0x00
ST_UNMAPPED       = 0x01
ST_REFUSED        = 0x02
ST_BUSY           = 0x04

# beam stream kinds
KIND_SAMPLE       = 0
KIND_HEADER       = 1
KIND_TRAILER      = 2

# downlink
DL_SYNC           = 0xA5
DL_FRAME_BITS     = 40

# ---------------------------------------------------------------------------
# Further numbers of the specification
# ---------------------------------------------------------------------------

# rates and geometry
FS                = 2_400_000          # card sample rate, S/s
DECIMATION        = 4
FBB               = FS // DECIMATION   # baseband rate, S/s
F0                = 600_000            # carrier, Hz
PITCH             = 1.25e-3            # grid pitch, m
GRID              = 12
CORNER_INDICES    = (0, 1, 10, 11)
TILT_DEG          = 30.0
AZIMUTH_DEG       = (45.0, 135.0, 225.0, 315.0)
BEAM_SIGNS        = ((+1, +1), (-1, +1), (-1, -1), (+1, -1))
S_MAX             = 22
INDEX_BITS        = 32

# word widths
FIR_SUM           = 1 << 17
GAIN_BITS         = 16                 # Q2.14 calibration, Q1.15 weight
CAL_ONE           = 1 << 14
WEIGHT_ONE        = 1 << 15
INTERP_ONE        = 1 << 14
SINE_ENTRIES      = 257
SINE_AMPLITUDE    = 32767
PHASE_BITS        = 10                 # generator phase, turns * 1024
CORDIC_Z_BITS     = 20                 # CORDIC angle, turns * 2**20
CORDIC_IN_BITS    = 22
PHASE_OUT_BITS    = 16                 # record phase, turns * 2**16
SOUND_FRACTION    = 16                 # SOUND_SPEED in 1/16 m/s
D_INT_MIN         = 1
D_INT_MAX         = 6
DROP_INDEX_BITS   = 24
DROP_NONE         = 0xFFFFFF
HISTORY_DEPTH     = 16

# ping limits
CODE_LENGTH_MIN   = 1
LAG_RATIOS        = (2, 3, 4, 8)
WINDOW_MIN        = 1
CELLS_MIN         = 1
TX_LENGTH_MIN     = 1
TX_LENGTH_MAX     = 4095
BLANKING_MAX      = 4095
PERIOD_LIMIT      = 1 << 24
READOUT_MARGIN    = 1344               # host's rule for the 2 ms readout

# ---------------------------------------------------------------------------
# Register map
# ---------------------------------------------------------------------------

ID_VALUE          = 0x4A4E5331
VERSION_VALUE     = 0x00010004

REGISTERS = {
    "ID":              0x000,
    "STATUS":          0x004,
    "CONTROL":         0x008,
    "COMMIT":          0x00C,
    "START_INDEX":     0x010,
    "TIMEBASE":        0x014,
    "QUEUE_LEVEL":     0x018,
    "PINGS_DROPPED":   0x01C,
    "IRQ_STATUS":      0x020,
    "IRQ_ENABLE":      0x024,
    "QUEUE_THRESHOLD": 0x028,
    "ERROR_COUNT":     0x02C,
    "LAST_ERROR_ADDR": 0x030,
    "PERIOD":          0x040,
    "TX_LENGTH":       0x044,
    "BLANKING":        0x048,
    "CELLS":           0x04C,
    "CELL_LENGTH":     0x050,
    "WINDOW":          0x054,
    "CODE_LENGTH":     0x058,
    "LAG_RATIO":       0x05C,
    "CODE_LO":         0x060,
    "CODE_HI":         0x064,
    "GAIN":            0x068,
    "SOUND_SPEED":     0x06C,
    "CAPTURE_PING":    0x070,
    "CAPTURE_COMMIT":  0x074,
}

# shadow register values after power-on
REGISTER_RESET = {
    "PERIOD":      4800,
    "TX_LENGTH":   64,
    "BLANKING":    64,
    "CELLS":       128,
    "CELL_LENGTH": 16,
    "WINDOW":      16,
    "CODE_LENGTH": 16,
    "LAG_RATIO":   0,
    "CODE_LO":     0,
    "CODE_HI":     0,
    "GAIN":        0,
    "SOUND_SPEED": 24000,
}
CAL_RESET         = (1 << 14, 0)       # word 0x4000_0000
WEIGHT_RESET      = 0x7FFF

SHADOW_REGISTERS = (
    "PERIOD", "TX_LENGTH", "BLANKING", "CELLS", "CELL_LENGTH", "WINDOW",
    "CODE_LENGTH", "LAG_RATIO", "CODE_LO", "CODE_HI", "GAIN", "SOUND_SPEED",
)

CARD_COUNTERS     = 0x080
CAL_BASE          = 0x1000
WEIGHT_BASE       = 0x2000
QUEUE_BASE        = 0x10000
CAPTURE_BASE      = 0x20000

# ---------------------------------------------------------------------------
# Case generator rules
# ---------------------------------------------------------------------------

# A commit is taken by the first cut-off more than COMMIT_MARGIN card
# samples after it, which covers the table copy and the host transfer.
COMMIT_MARGIN     = 256
# A commit written between a cut-off and COMMIT_DEFER card samples after its
# ping start meets COMMIT_BUSY, is repeated by the host until the swap has
# been acknowledged, and counts as made COMMIT_DEFER samples after the start.
COMMIT_DEFER      = 128

# Length of one card sample in picoseconds, the unit of a reset placed by time
SAMPLE_PS         = 1e12 / FS

# A card that lost lock is relocked RELOCK_BOUND card samples after its
# fault ends and certainly not within RELOCK_MIN.
RELOCK_BOUND      = 4096
RELOCK_MIN        = 1024

# ---------------------------------------------------------------------------
# Derived geometry
# ---------------------------------------------------------------------------

K_SCALE = FBB * PITCH * math.sin(math.radians(TILT_DEG)) * math.cos(math.radians(45.0))
