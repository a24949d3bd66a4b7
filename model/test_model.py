# ==============================================================================
# test_model.py
# Self-checks of the reference model and test cases
# ==============================================================================

import math
from fractions import Fraction

import numpy as np
import pytest

import apd_model as model
import gen_cases

CASES_FOLDER = gen_cases.REPOSITORY / "tests" / "cases"


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == f"// {gen_cases.HEADER}"
    return [int(line, 16) for line in lines[1:]]


def committed_frame(number):
    words = read_hex(CASES_FOLDER / f"frame_{number:02d}.hex")
    assert len(words) == 32768
    return model.frame_from_pairs(words)


def committed_expected():
    entries = []
    for value in read_hex(CASES_FOLDER / "expected.hex"):
        entries.append({
            "frame":       value >> 136,
            "table":       (value >> 132) & 0xF,
            "black_level": (value >> 122) & 0x3FF,
            "threshold":   (value >> 104) & 0x3FFFF,
            "source":      (value >> 96) & 0xFF,
            "record":      value & ((1 << 96) - 1),
        })
    return entries


def committed_tables():
    corrupted = read_hex(CASES_FOLDER / "table_corrupt.hex")
    assert len(corrupted) % 512 == 0
    tables = [None, read_hex(CASES_FOLDER / "table.hex")]
    tables += [corrupted[start:start + 512] for start in range(0, len(corrupted), 512)]
    return tables


def default_settings(number, which=0):
    lines = [entry for entry in committed_expected()
             if entry["frame"] == number and entry["table"] == 1 and entry["source"] == 0]
    assert len(lines) > which, f"no expected record {which} for frame {number:02d}"
    return lines[which]["black_level"], lines[which]["threshold"]


def record_of(column, row, total, threshold, table, table_loaded):
    # The record from given profiles, composed from the model's own steps
    mean = total >> 8
    x = model.process_axis(column, mean, threshold, table, table_loaded)
    y = model.process_axis(row, mean, threshold, table, table_loaded)
    return model.pack_record(x, y, model.pack_status(x, y, not table_loaded))


# ==============================================================================
# Constants
# ==============================================================================

def test_phase_increments():
    for k, increment in enumerate(model.PHASE_INCREMENTS):
        pitch = Fraction(36 + 2 * k, 3)
        assert increment == math.floor(Fraction(1 << 20) / pitch + Fraction(1, 2))


def test_quarter_wave():
    for j, value in enumerate(model.QUARTER_WAVE):
        assert value == math.floor(2047 * math.cos(2 * math.pi * j / 256) + 0.5)


def test_cordic_angles():
    for i, angle in enumerate(model.CORDIC_ANGLES):
        assert angle == math.floor((1 << 20) * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5)


def test_cosine_and_sine():
    for i in range(256):
        angle = 2 * math.pi * i / 256
        assert abs(model.cosine(i) - 2047 * math.cos(angle)) <= 0.5
        assert abs(model.sine(i) - 2047 * math.sin(angle)) <= 0.5


def test_wrap():
    assert model.wrap(0x7FFF, 16) == 32767
    assert model.wrap(0x8000, 16) == -32768
    assert model.wrap(-32769, 16) == 32767
    assert model.wrap(3 << 20, 21) == -(1 << 20)


# ==============================================================================
# Scale code
# ==============================================================================

def test_de_bruijn_property():
    sequence = model.de_bruijn()
    assert len(sequence) == 512
    assert set(sequence) == {0, 1}
    windows = [model.window_value(sequence, start) for start in range(512)]
    assert sorted(windows) == list(range(512))


def test_inverse_table():
    sequence = model.de_bruijn()
    table = model.inverse_table(sequence)
    for start in range(512):
        entry = table[model.window_value(sequence, start)]
        assert entry & model.ENTRY_VALID
        assert entry & model.INDEX_MASK == (start + 4) % 512


def test_committed_table_matches_sequence():
    assert read_hex(CASES_FOLDER / "table.hex") == gen_cases.TABLE


# ==============================================================================
# Arithmetic
# ==============================================================================

def test_cordic_phase_follows_angle():
    radius = 3.0e10
    for turn in range(0, 1 << 16, 37):
        angle = 2 * math.pi * turn / 65536
        in_phase = round(radius * math.cos(angle))
        quadrature = round(radius * math.sin(angle))
        error = model.wrap(model.phase(in_phase, quadrature) - turn, 16)
        assert -3 <= error <= 1


def test_phase_of_zero_vector():
    # Every iteration takes the y >= 0 branch, so z is the sum of the angles
    assert sum(model.CORDIC_ANGLES) == 290924
    assert model.phase(0, 0) == 290924 >> 4


def test_black_level_saturates_at_zero():
    frame = np.full((256, 256), 40, dtype=np.int64)
    frame[:, 7] = 300
    column, row, total, mean = model.profiles(frame, 50)
    assert column[0] == 0
    assert column[7] == 256 * 250
    assert row[0] == 250
    assert total == 256 * 250
    assert mean == 250


def test_mean_rounds_down():
    frame = np.zeros((256, 256), dtype=np.int64)
    frame[0, :255] = 1
    _, _, total, mean = model.profiles(frame, 0)
    assert total == 255
    assert mean == 0


def test_pairs_round_trip():
    frame = np.random.RandomState(7).randint(0, 1024, (256, 256))
    words = model.pairs_from_frame(frame)
    assert words[0] == frame[0, 0] | (frame[0, 1] << 10)
    assert np.array_equal(model.frame_from_pairs(words), frame)


def test_flat_frame_ties_to_lowest_candidate():
    frame = np.full((256, 256), 500, dtype=np.int64)
    result = model.process_frame(frame, 0, 0, gen_cases.TABLE, True)
    assert set(result.x.magnitudes) == {0}
    assert result.x.K == 0 and result.y.K == 0


def test_zero_area_gives_zero_bit():
    frame = np.full((256, 256), 300, dtype=np.int64)
    result = model.process_frame(frame, 0, 256 * 300, gen_cases.TABLE, True)
    for axis in (result.x, result.y):
        assert axis.areas == [0] * 11
        assert axis.bits == [0] * 11


@pytest.mark.parametrize("difference, adjust", [
    (-(1 << 20) - 1, 1), (-(1 << 20), 0), (1 << 20, 0), ((1 << 20) + 1, -1)])
def test_index_adjustment_limits(difference, adjust):
    sequence = model.de_bruijn()
    axis = model.Axis(profile=[])
    axis.WM, axis.W0, axis.WP = (model.window_value(sequence, start) for start in (507, 508, 509))
    axis.CS = -(1 << 19)
    axis.CR = axis.CS + difference
    model.decode(axis, gen_cases.TABLE, True)
    assert axis.IDX == 0
    assert not axis.invalid and not axis.mismatch
    assert axis.ADJ == adjust
    assert axis.POS == (adjust * (1 << 16) + (axis.CR >> 5)) % (1 << 25)


# ==============================================================================
# Decoding of clean frames
# ==============================================================================

CLEAN_SCENES = [
    (12.00, 12.00, 10.25, 500.75),
    (12.35, 12.50, 100.10, 200.90),
    (13.70, 13.90, 255.49, 256.51),
    (15.20, 15.00, 300.00, 3.40),
    (16.00, 16.30, 511.70, 0.30),
    (17.60, 17.40, 77.77, 444.44),
    (19.10, 18.80, 128.05, 64.95),
    (20.45, 20.80, 400.33, 333.67),
    (21.99, 21.70, 60.50, 250.20),
]


@pytest.mark.parametrize("pitch_x, pitch_y, position_x, position_y", CLEAN_SCENES)
def test_clean_frame_decodes_to_true_position(pitch_x, pitch_y, position_x, position_y):
    case = gen_cases.Case("clean", pitch_x, pitch_y, position_x, position_y, 100, 400, 0, 0, 0)
    result = gen_cases.decode(case)
    assert result.status & ~0x48 == 0
    assert abs(gen_cases.position_error(result.x.POS, position_x)) < 0.01
    assert abs(gen_cases.position_error(result.y.POS, position_y)) < 0.01
    assert abs(result.x.PITCH / 2048 - pitch_x) < 0.1
    assert abs(result.y.PITCH / 2048 - pitch_y) < 0.1


def test_table_not_loaded():
    case = gen_cases.Case("clean", 15.0, 15.0, 200.3, 100.6, 100, 400, 0, 0, 0)
    result = gen_cases.decode(case, table_loaded=False)
    assert result.status == 0x37
    for axis in (result.x, result.y):
        assert axis.E0 is None and axis.IDX == 0 and axis.ADJ == 0
        assert axis.POS == (axis.CR >> 5) % (1 << 25)


# ==============================================================================
# Committed test cases
# ==============================================================================

def test_expected_records_match_model():
    entries = committed_expected()
    tables = committed_tables()
    assert {entry["frame"] for entry in entries} == set(range(len(gen_cases.CASES) + len(gen_cases.SPOTS)))
    frames = {}
    for entry in entries:
        number = entry["frame"]
        if number not in frames:
            frames[number] = committed_frame(number)
        assert entry["table"] < len(tables)
        assert entry["record"] & 0x3F80 == 0
        loaded = entry["table"] != 0
        table = tables[entry["table"]] if loaded else gen_cases.TABLE
        if entry["source"] == 0:
            result = model.process_frame(frames[number], entry["black_level"], entry["threshold"], table, loaded)
            assert entry["record"] == result.record
            continue

        # Scan-mode lines take the profiles of an earlier frame at its first settings
        earlier = entry["source"] & 0x3F
        if earlier not in frames:
            frames[earlier] = committed_frame(earlier)
        column, row, _, _ = model.profiles(frames[earlier], default_settings(earlier)[0])
        _, _, total, _ = model.profiles(frames[number], entry["black_level"])
        if entry["source"] & 0xC0 == 0x40:
            column = [column[254 + n % 2] for n in range(256)]
            row = [row[255]] * 256
        else:
            assert entry["source"] & 0xC0 == 0x80
        assert entry["record"] == record_of(column, row, total, entry["threshold"], table, loaded)


def test_adjusted_cases_adjust():
    adjusted = [(number, case) for number, case in enumerate(gen_cases.CASES)
                if case.adjust_x or case.adjust_y]
    signs = set()
    for number, case in adjusted:
        result = model.process_frame(committed_frame(number), *default_settings(number),
                                     gen_cases.TABLE, True)
        assert (result.x.ADJ, result.y.ADJ) == (case.adjust_x, case.adjust_y)
        assert result.x.adjusted == (case.adjust_x != 0)
        assert result.y.adjusted == (case.adjust_y != 0)
        signs.update({result.x.ADJ, result.y.ADJ})
    assert {-1, 1} <= signs


@pytest.mark.parametrize("number, axis_name, window", [
    (4, "x", 0x1FF), (4, "y", 0x000), (5, "x", 0x000), (5, "y", 0x1FF)])
def test_uniform_windows_decode(number, axis_name, window):
    sequence = model.de_bruijn()
    start = [model.window_value(sequence, m) for m in range(512)].index(window)
    result = model.process_frame(committed_frame(number), *default_settings(number),
                                 gen_cases.TABLE, True)
    axis = getattr(result, axis_name)
    assert axis.W0 == window
    assert axis.IDX == (start + 4) % 512
    assert not axis.invalid and not axis.mismatch


def test_black_level_case_clips_pixels():
    number = next(n for n, case in enumerate(gen_cases.CASES) if case.other_black_level is not None)
    black_level, _ = default_settings(number)
    frame = committed_frame(number)
    assert black_level > 0
    assert (frame < black_level).mean() > 0.05


def test_corrupt_table_cases():
    tables = committed_tables()
    assert len(tables) == 5
    frame = committed_frame(0)
    settings = default_settings(0)
    clean = model.process_frame(frame, *settings, gen_cases.TABLE, True)
    corrupted = set()
    for state in range(2, len(tables)):
        table = tables[state]
        changed = [address for address in range(512) if table[address] != gen_cases.TABLE[address]]
        assert len(changed) == 2
        (entry,) = [entry for entry in committed_expected() if entry["table"] == state]
        assert (entry["frame"], entry["black_level"], entry["threshold"]) == (0, *settings)
        result = model.process_frame(frame, *settings, table, True)
        assert entry["record"] == result.record
        for name in ("x", "y"):
            axis, reference = getattr(result, name), getattr(clean, name)
            (window,) = [w for w in ("W0", "WM", "WP") if getattr(reference, w) in changed]
            corrupted.add((name, window))
            assert axis.mismatch or axis.invalid
    assert corrupted == {(name, window) for name in ("x", "y") for window in ("W0", "WM", "WP")}


def test_threshold_edges_flip_one_window():
    number = gen_cases.EDGE_FRAME
    frame = committed_frame(number)
    black_level, nominal = default_settings(number)
    for which, name in ((1, "x"), (3, "y")):
        _, edge = default_settings(number, which)
        assert default_settings(number, which + 1) == (black_level, edge + 1)
        assert edge % 2 == 0
        above = getattr(model.process_frame(frame, black_level, edge, gen_cases.TABLE, True), name)
        below = getattr(model.process_frame(frame, black_level, edge + 1, gen_cases.TABLE, True), name)
        flipped = [w for w in range(11) if above.bits[w] != below.bits[w]]
        assert len(flipped) == 1 and above.bits[flipped[0]] == 1
        assert above.W0 != below.W0 or above.WM != below.WM or above.WP != below.WP


def test_uniform_frame_ties_in_the_pick():
    number = len(gen_cases.CASES)
    frame = committed_frame(number)
    result = model.process_frame(frame, *default_settings(number), gen_cases.TABLE, True)
    for axis in (result.x, result.y):
        top = max(axis.magnitudes)
        tied = [k for k, magnitude in enumerate(axis.magnitudes) if magnitude == top]
        assert len(tied) >= 2 and axis.K == tied[0]
        assert sum(1 for sample in axis.samples if sample) == 1


def test_generator_reproduces_committed_cases(tmp_path):
    gen_cases.generate(tmp_path)
    written = sorted(path.name for path in tmp_path.iterdir())
    assert written == sorted(path.name for path in CASES_FOLDER.iterdir())
    for name in written:
        assert (tmp_path / name).read_bytes() == (CASES_FOLDER / name).read_bytes(), name
