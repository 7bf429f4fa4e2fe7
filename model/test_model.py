#!/usr/bin/env python3
# Reference model self-checks

import argparse
import collections
import os
import random
import sys
import time

import dog_model as dm
import gen_cases


def check_reciprocal():
    assert min(dm.RECIPROCAL_TABLE) == 32896 and max(dm.RECIPROCAL_TABLE) == 65027, dm.RECIPROCAL_TABLE
    for x in range(1, 1 << 17):
        y, n = dm.reciprocal(x)
        error = abs(y * x / 2 ** (16 + n) - 1)
        assert error < 1e-4, (x, y, n, error)


def check_vacuous_fusion():
    events = collections.Counter()
    for op in range(256):
        assert dm.quotient(op * 256, 65536, 8) == op, op
        for fp in range(256 - op):
            assert dm.fuse(op, fp, 0, 0, events) == (op, fp), (op, fp)


def check_fusion_against_reals():
    # Compare with Dempster's rule in real numbers, within one code of rounding.
    rng = random.Random(3)
    events = collections.Counter()
    for _ in range(20000):
        op = rng.randint(0, 255)
        fp = rng.randint(0, 255 - op)
        zo = rng.randint(0, 255)
        zf = rng.randint(0, 255)
        o, f = dm.fuse(op, fp, zo, zf, events)
        zf = min(zf, 255 - zo)
        po, pf, pu = op / 256, fp / 256, (256 - op - fp) / 256
        mo, mf, mu = zo / 256, zf / 256, (256 - zo - zf) / 256
        normal = 1 - (po * mf + pf * mo)
        real_o = 256 * (po * (mo + mu) + pu * mo) / normal
        real_f = 256 * (pf * (mf + mu) + pu * mf) / normal
        assert abs(o - min(real_o, 255)) <= 1, (op, fp, zo, zf, o, real_o)
        if o + real_f < 255:
            assert abs(f - real_f) <= 1, (op, fp, zo, zf, f, real_f)


def check_kalman_against_reals():
    # Compare a passing Doppler update with the real-number Kalman update of
    # the same quantized covariance. The tolerance allows for the floors of
    # the gain (px, py) and of the innovation variance s, relative errors of
    # up to 1/|px| and 1/s.
    rng = random.Random(5)
    config = dm.Config(r=16, gate=255)
    compared = 0
    while compared < 5000:
        pxx = rng.randint(2, 255)
        pyy = rng.randint(2, 255)
        lim = min(pxx, pyy)
        pxy = rng.randint(max(-lim, -128), min(lim, 127))
        prior = dm.Prior(1000, 100, 0, rng.randint(-400, 400), rng.randint(-400, 400), pxx, pyy, pxy)
        measurement = dm.Measurement(0, 0, rng.randint(-600, 600), rng.randint(-127, 127), rng.randint(-127, 127), 1)
        passed, vx, vy, *_ = dm.doppler(prior, measurement, config, collections.Counter())
        if not passed or abs(vx) == dm.VELOCITY_LIMIT or abs(vy) == dm.VELOCITY_LIMIT:
            continue
        hx, hy = measurement.hx / 128, measurement.hy / 128
        p = ((pxx / 128, pxy / 128), (pxy / 128, pyy / 128))
        phx = p[0][0] * hx + p[0][1] * hy
        phy = p[1][0] * hx + p[1][1] * hy
        s = hx * phx + hy * phy + config.r / 128
        e = (measurement.z - (hx * prior.vx + hy * prior.vy)) / 256
        real_vx = prior.vx + 256 * phx * e / s
        real_vy = prior.vy + 256 * phy * e / s
        floors = (1 / max(abs(phx) * 128 - 1, 1) + 1 / max(abs(phy) * 128 - 1, 1) + 1 / max(s * 128 - 1, 1))
        slack = 2 + 256 * abs(e) * (abs(phx) + abs(phy)) / s * floors
        assert abs(vx - real_vx) <= slack and abs(vy - real_vy) <= slack, (prior, measurement, vx, real_vx, vy, real_vy)
        compared += 1


def check_contributions():
    # The four weights sum to one for every fraction.
    for vx in range(-512, 513, 16):
        for vy in range(-512, 513, 16):
            targets = dm.contributions((32, 0, vx, vy, 255, 255, -128), 128)
            weights = sum(fields[0] for _, _, fields in targets)
            assert weights == 256, (vx, vy, weights)

    # extreme states stay inside the 12-bit contribution fields
    for vx in (-512, -1, 0, 255, 512):
        for pxy in (-128, 127):
            for _, _, fields in dm.contributions((255, 0, vx, -vx, 255, 255, pxy), 255):
                dm.check_contribution(fields)

    # an integer displacement has one target of full weight
    targets = dm.contributions((200, 40, 512, -256, 100, 90, 10), 250)
    assert len(targets) == 1 and targets[0][:2] == (-1, 2), targets
    assert targets[0][2][0] == 16 * (200 * 250 >> 8), targets


def check_routing():
    # Routing through the links must equal clipping to the whole grid.
    for n_tiles in (6, 8):
        tile_rows = n_tiles // 2
        rows = dm.SECTOR * tile_rows
        for tile_row in range(tile_rows):
            for tile_col in range(2):
                for target_row in range(-2, dm.SECTOR + 3):
                    for target_col in range(-2, dm.SECTOR + 3):
                        result = dm.route(tile_row, tile_col, tile_rows, target_row, target_col)
                        grid_row = dm.SECTOR * tile_row + target_row
                        grid_col = dm.SECTOR * tile_col + target_col
                        inside = 0 <= grid_row < rows and 0 <= grid_col < dm.COLUMNS
                        assert inside == (len(result) == 5), (n_tiles, tile_row, tile_col, target_row, target_col)
                        if inside:
                            _, to_row, to_col, sector_row, sector_col = result
                            assert (dm.SECTOR * to_row + sector_row, dm.SECTOR * to_col + sector_col) == \
                                (grid_row, grid_col), result
                            row_out = not 0 <= target_row < dm.SECTOR
                            col_out = not 0 <= target_col < dm.SECTOR
                            assert result[0].startswith("relay") == (row_out and col_out), result


def check_state_words():
    rng = random.Random(7)
    for _ in range(2000):
        state = (rng.randint(0, 255), rng.randint(0, 255), rng.randint(-512, 512), rng.randint(-512, 512),
                 rng.randint(0, 255), rng.randint(0, 255), rng.randint(-128, 127))
        assert dm.unpack_state(dm.pack_state(state)) == state, state
        measurement = dm.Measurement(rng.randint(0, 255), rng.randint(0, 255), rng.randint(-2048, 2047),
                                     rng.randint(-128, 127), rng.randint(-128, 127), rng.randint(0, 1))
        assert dm.Measurement.from_word(measurement.word()) == measurement, measurement
        config = dm.Config(*(rng.randint(0, 255) for _ in range(5)))
        assert dm.Config.from_beat(config.beat()) == config, config


def empty_frame(model, number):
    outputs = model.feed(dm.frame_start_beat(number))
    for _ in range(model.beats):
        outputs += model.feed(0)
    return outputs


def check_sequencer():
    # header and length of a plain frame at both tile counts
    for n_tiles in (6, 8):
        model = dm.DogModel(n_tiles)
        outputs = empty_frame(model, 0xBEEF)
        assert len(outputs) == 512 * n_tiles + 1, len(outputs)
        header = dm.header_fields(outputs[0])
        assert header == {"frame": 0xBEEF, "marker": 0x800, "malformed": 0, "stray": 0, "short": 0, "errors": 0,
                          "tiles": n_tiles, "rest": 0}, header
        cleared = dm.pack_state((0, 0, 0, 0, 128 + 2, 128 + 2, 0))
        assert set(outputs[1:]) == {dm.measurement_beat(cleared, cleared)}, hex(outputs[1])

    # beat k goes to tile k mod N_TILES, two columns of its sector raster
    model = dm.DogModel(8)
    assert model.beat_cells(0) == (0, 0) and model.beat_cells(1) == (0, 32)
    assert model.beat_cells(2) == (32, 0) and model.beat_cells(8) == (0, 2)
    assert model.beat_cells(8 * 16 + 7) == (97, 32) and model.beat_cells(4095) == (127, 62)

    # configuration is pending until the next frame start, also mid-frame
    model = dm.DogModel(8)
    model.feed(dm.Config(decay=100).beat())
    model.feed(dm.frame_start_beat(1))
    model.feed(dm.Config(decay=50).beat())
    for _ in range(model.beats):
        model.feed(0)
    model.feed(dm.frame_start_beat(2))
    assert [frame.config.decay for frame in model.frames] == [100, 50]

    # stray, reserved and short events count into the next header
    model = dm.DogModel(8)
    model.feed(0)
    model.feed(dm.reserved_beat())
    first = dm.header_fields(model.feed(dm.frame_start_beat(1))[0])
    assert (first["stray"], first["malformed"], first["short"], first["errors"]) == (1, 1, 0, 2), first
    outputs = model.feed(dm.frame_start_beat(2))
    assert len(outputs) == model.beats + 1 and model.frames[0].filled_beats == model.beats, len(outputs)
    second = dm.header_fields(outputs[-1])
    assert (second["stray"], second["malformed"], second["short"], second["errors"]) == (0, 0, 1, 1), second

    # the error count saturates
    for _ in range(model.beats):
        model.feed(0)
    for _ in range(dm.ERROR_COUNT_MAX + 5):
        model.feed(dm.reserved_beat())
    assert dm.header_fields(model.feed(dm.frame_start_beat(3))[0])["errors"] == dm.ERROR_COUNT_MAX


def check_static_mass():
    # A still cell without a measurement keeps its decayed mass exactly.
    model = dm.DogModel(8)
    empty_frame(model, 1)
    model.state[model.index(5, 7)] = (200, 30, 0, 0, 40, 40, 0)
    outputs = empty_frame(model, 2)
    beat = outputs[1 + 8 * (5 * 16 + 3)]
    state = dm.unpack_state(beat >> 64)
    assert state[:2] == (200 * 250 >> 8, 30 * 250 >> 8), state
    assert state[2:] == (0, 0, 40 + 2, 40 + 2, 0), state


def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines and lines[0].startswith("// Generated by model/gen_cases.py"), f"{path}: no generator line"
    return [int(line, 16) for line in lines[1:]]


def check_case(folder):
    stimulus = read_hex(os.path.join(folder, "stim.hex"))
    expected = read_hex(os.path.join(folder, "expect.hex"))
    meta = read_hex(os.path.join(folder, "meta.hex"))
    assert meta[:2] == [len(stimulus), len(expected)], (meta[:2], len(stimulus), len(expected))

    model = dm.DogModel(meta[3])
    outputs = model.run(stimulus)
    for index, (got, wanted) in enumerate(zip(outputs, expected)):
        assert got == wanted, f"beat {index}: model {got:032x}, expect.hex {wanted:032x}"
    assert len(outputs) == len(expected), (len(outputs), len(expected))
    assert model.mode == "idle", "stimulus ends inside a frame"
    assert gen_cases.case_meta(model, len(stimulus), len(expected)) == meta, meta


def main():
    parser = argparse.ArgumentParser(description="Self-checks of the reference model and its cases.")
    parser.add_argument("--cases", default=gen_cases.CASES_FOLDER, help="folder of generated cases to replay")
    arguments = parser.parse_args()

    checks = [check_reciprocal, check_vacuous_fusion, check_fusion_against_reals, check_kalman_against_reals,
              check_contributions, check_routing, check_state_words, check_sequencer, check_static_mass]
    named = [(check.__name__.removeprefix("check_"), check) for check in checks]
    for name in gen_cases.CASES:
        folder = os.path.join(arguments.cases, name)
        named.append((f"case {name}", lambda folder=folder: check_case(folder)))

    failures = 0
    for name, check in named:
        began = time.monotonic()
        try:
            check()
        except (AssertionError, OSError, ValueError) as error:
            failures += 1
            print(f"FAIL {name}: {error}", flush=True)
            continue
        print(f"ok   {name} ({time.monotonic() - began:.1f} s)", flush=True)

    print(f"{len(named) - failures} of {len(named)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
