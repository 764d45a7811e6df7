"""Self-tests of the reference model and of the committed cases."""

import itertools
import random
from fractions import Fraction
from math import floor
from pathlib import Path

import pytest

import benes
import gen_cases
import swm_model as model

CASE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
SPECIAL_GAINS = (0, 1, 127, 128, 255)
SPECIAL_SAMPLES = (-128, -1, 0, 127)


# Case builders

def random_map(rng, slots, idle=0.3, gains=None):
    """Any map within the multicast rule, with unicast and multicast mixed."""
    connections = model.idle_map(slots)
    for s in range(slots):
        copies = [0] * model.TILES
        favourites = [(rng.randrange(4), rng.randrange(8)) for _ in range(3)]
        for q in range(model.TILES):
            for b in range(model.LANES):
                if rng.random() < idle:
                    continue
                if rng.random() < 0.4:
                    port, lane = rng.choice(favourites)
                else:
                    port, lane = rng.randrange(4), rng.randrange(8)
                if copies[port] == model.LANES:
                    continue
                copies[port] += 1
                gain = rng.choice(gains) if gains else rng.randrange(256)
                connections[s][q][b] = (port, lane, gain)
    return connections


def random_ingress(rng, slots, samples=None, invalid=0.1):
    ingress = []
    for _ in range(slots):
        ports = []
        for _ in range(model.TILES):
            if rng.random() < invalid:
                ports.append(None)
            elif samples:
                ports.append([(rng.choice(samples), rng.choice(samples)) for _ in range(model.LANES)])
            else:
                ports.append([(rng.randrange(-128, 128), rng.randrange(-128, 128)) for _ in range(model.LANES)])
        ingress.append(ports)
    return ingress


def distinct_ingress(slots):
    """A different sample on every ingress lane, so any misrouting shows."""
    return [[[(16 * s + 8 * p + a - 64, 60 - 8 * p - a) for a in range(model.LANES)]
             for p in range(model.TILES)] for s in range(slots)]


def check_structural(connections, rng, slots=model.SLOTS, rounds=3):
    words = model.registers(connections, slots)
    for n in range(rounds):
        samples = SPECIAL_SAMPLES if n % 2 else None
        ingress = random_ingress(rng, slots, samples)
        assert model.simulate(words, ingress, slots) == model.expected(connections, ingress, slots)
    ingress = distinct_ingress(slots)
    assert model.simulate(words, ingress, slots) == model.expected(connections, ingress, slots)


# Gain

@pytest.mark.parametrize("sample, gain, result", [
    (0, 255, 0),
    (-1, 1, 0),
    (-1, 64, 0),
    (-1, 65, -1),
    (1, 64, 1),
    (-3, 64, -1),
    (-1, 192, -1),
    (127, 128, 127),
    (-128, 128, -127),
    (100, 129, 101),
    (127, 255, 127),
    (-128, 255, -127),
    (-128, 127, -127),
    (64, 255, 127),
    (-65, 255, -127),
    (-64, 254, -127),
    (127, 0, 0),
])
def test_gain_product_table(sample, gain, result):
    assert model.gain_product(sample, gain) == result


def test_gain_product_rounds_half_up_and_saturates():
    for sample in range(-128, 128):
        for gain in range(256):
            exact = floor(Fraction(sample * gain, 128) + Fraction(1, 2))
            assert model.gain_product(sample, gain) == max(-127, min(127, exact))


# A rounded product of exactly -128, of -129 and of the most negative product,
# then the edges that stay as they were
@pytest.mark.parametrize("sample, gain, rounded, result", [
    (-128, 128, -128, -127),
    (-127, 129, -128, -127),
    (-86, 191, -128, -127),
    (-128, 129, -129, -127),
    (-100, 200, -156, -127),
    (-128, 255, -255, -127),
    (-128, 127, -127, -127),
    (-127, 128, -127, -127),
    (-64, 255, -127, -127),
    (127, 128, 127, 127),
    (127, 129, 128, 127),
    (100, 200, 156, 127),
    (127, 255, 253, 127),
])
def test_gain_product_saturates_symmetrically(sample, gain, rounded, result):
    assert (sample * gain + 64) >> 7 == rounded
    assert model.gain_product(sample, gain) == result


def test_gain_product_never_gives_minus_128():
    results = {model.gain_product(sample, gain) for sample in range(-128, 128) for gain in range(256)}
    assert min(results) == -127
    assert max(results) == 127
    assert -128 not in results


def test_gain_product_changes_only_minus_128():
    for sample in range(-128, 128):
        for gain in range(256):
            before = max(-128, min(127, (sample * gain + 64) >> 7))
            expected = -127 if before == -128 else before
            assert model.gain_product(sample, gain) == expected


# Benes networks

def test_wiring_matches_specification_tables():
    assert benes.WIRING[8] == [
        (0, 2, 4, 6, 1, 3, 5, 7),
        (0, 2, 1, 3, 4, 6, 5, 7),
        (0, 2, 1, 3, 4, 6, 5, 7),
        (0, 4, 1, 5, 2, 6, 3, 7),
    ]
    assert benes.WIRING[4] == [(0, 2, 1, 3), (0, 2, 1, 3)]


@pytest.mark.parametrize("size", [4, 8])
def test_benes_routes_every_permutation(size):
    for perm in itertools.permutations(range(size)):
        word = benes.route(list(perm))
        assert word < 1 << (size // 2 * benes.STAGES[size])
        outputs = benes.apply(list(range(size)), word, size)
        assert [outputs[perm[x]] for x in range(size)] == list(range(size))


@pytest.mark.parametrize("size", [4, 8])
def test_benes_routes_partial_permutations(size):
    rng = random.Random(size)
    for _ in range(500):
        targets = list(range(size))
        rng.shuffle(targets)
        targets = [t if rng.random() < 0.5 else None for t in targets]
        outputs = benes.apply(list(range(size)), benes.route(targets), size)
        for x, t in enumerate(targets):
            if t is not None:
                assert outputs[t] == x


def test_benes_rejects_bad_targets():
    with pytest.raises(ValueError):
        benes.route([0, 0, 1, 2, 3, 4, 5, 6])
    with pytest.raises(ValueError):
        benes.route([8, None, None, None, None, None, None, None])
    with pytest.raises(ValueError):
        benes.route([0, 1, 2, 3, 4, 5])


# Middle switch assignment

def check_colouring(edges):
    colours = model.colour_edges(edges, model.MIDDLES)
    assert len(colours) == len(edges)
    for end in (0, 1):
        seen = set()
        for edge, colour in zip(edges, colours):
            assert 0 <= colour < model.MIDDLES
            assert (edge[end], colour) not in seen
            seen.add((edge[end], colour))


def test_colouring_extremes():
    check_colouring([])
    check_colouring([(p, p) for p in range(4) for _ in range(8)])
    check_colouring([(p, (p + 1) % 4) for p in range(4) for _ in range(8)])
    check_colouring([(0, 3)] * 8 + [(2, 0)] * 5 + [(3, 0)] * 3)
    check_colouring([(p, q) for p in range(4) for q in range(4) for _ in range(2)])
    with pytest.raises(model.MapError):
        model.colour_edges([(0, q % 4) for q in range(9)], model.MIDDLES)


def test_colouring_random_multigraphs():
    rng = random.Random(7)
    for _ in range(2000):
        left = [0] * 4
        right = [0] * 4
        edges = []
        for _ in range(rng.randint(0, 40)):
            p, q = rng.randrange(4), rng.randrange(4)
            if left[p] < 8 and right[q] < 8:
                left[p] += 1
                right[q] += 1
                edges.append((p, q))
        check_colouring(edges)


# Map checks

def test_map_with_nine_copies_from_one_port_is_rejected():
    connections = model.idle_map()
    for n in range(9):
        connections[2][n // 8][n % 8] = (1, n % 3, 128)
    with pytest.raises(model.MapError, match="slot 2: ingress port 1 feeds 9 egress lanes"):
        model.registers(connections)
    connections[2][1][0] = None
    model.registers(connections)


@pytest.mark.parametrize("entry", [(4, 0, 0), (0, 8, 0), (0, 0, 256), (-1, 0, 0), (0, 0, -1), (0, 0), [0, 0, 0], (0, 0, 1.5)])
def test_map_with_bad_entry_is_rejected(entry):
    connections = model.idle_map()
    connections[0][0][0] = entry
    with pytest.raises(model.MapError):
        model.check_map(connections)


def test_map_of_wrong_shape_is_rejected():
    with pytest.raises(model.MapError):
        model.check_map(model.idle_map(3))
    connections = model.idle_map()
    connections[1][3] = [None] * 7
    with pytest.raises(model.MapError):
        model.check_map(connections)


# Store words

def test_store_word_layout():
    rng = random.Random(11)
    connections = random_map(rng, model.SLOTS, idle=0.5)
    words = model.registers(connections)
    expected_addresses = [0x1000 + 0x100 * t + 0x20 * s + 4 * f
                          for t in range(4) for s in range(model.SLOTS) for f in range(5)]
    expected_addresses += [0x2000 + 0x20 * j + 4 * s for j in range(8) for s in range(model.SLOTS)]
    assert list(words) == expected_addresses

    for s in range(model.SLOTS):
        for t in range(model.TILES):
            assert words[model.tile_address(t, s, model.INGRESS_BENES)] >> 20 == 0
            assert words[model.tile_address(t, s, model.EGRESS_BENES)] >> 20 == 0
            for b in range(model.LANES):
                entry = connections[s][t][b]
                gain_word = words[model.tile_address(t, s, model.GAIN_LOW + b // 4)]
                assert (gain_word >> (8 * (b % 4))) & 0xFF == (entry[2] if entry else 0)

            # Copy outputs in use equal the port's connections
            copy = words[model.tile_address(t, s, model.COPY)]
            enabled = sum((copy >> (4 * lane + 3)) & 1 for lane in range(model.LANES))
            feeds = sum(1 for q in range(4) for b in range(8) if connections[s][q][b] and connections[s][q][b][0] == t)
            assert enabled == feeds
            for lane in range(model.LANES):
                if not (copy >> (4 * lane + 3)) & 1:
                    assert (copy >> (4 * lane)) & 0xF == 0
        for j in range(model.MIDDLES):
            assert words[model.middle_address(j, s)] >> 6 == 0


def test_idle_map_gives_zero_words():
    words = model.registers(model.idle_map())
    assert all(words[model.tile_address(t, s, f)] == 0
               for t in range(4) for s in range(model.SLOTS) for f in (model.COPY, model.GAIN_LOW, model.GAIN_HIGH))
    ingress = distinct_ingress(model.SLOTS)
    assert model.simulate(words, ingress) == model.expected(model.idle_map(), ingress)
    assert model.simulate({}, ingress) == model.expected(model.idle_map(), ingress)


# Structural against direct

@pytest.mark.parametrize("kind", ["permutation", "multicast", "sparse", "partial", "dense", "special gains"])
def test_structural_matches_direct(kind):
    rng = random.Random(kind)
    for _ in range(60):
        if kind == "permutation":
            connections = gen_cases.permutation_map(rng, model.SLOTS)
        elif kind == "multicast":
            connections = gen_cases.multicast_map(rng, model.SLOTS, concentrate=rng.random() < 0.3)
        elif kind == "sparse":
            connections = gen_cases.sparse_map(rng, model.SLOTS)
        elif kind == "partial":
            connections = random_map(rng, model.SLOTS, idle=rng.random())
        elif kind == "dense":
            connections = random_map(rng, model.SLOTS, idle=0.0)
        else:
            connections = random_map(rng, model.SLOTS, idle=0.1, gains=SPECIAL_GAINS)
        check_structural(connections, rng)


def test_every_special_gain_and_sample_passes():
    connections = model.idle_map()
    for s in range(model.SLOTS):
        for q in range(model.TILES):
            for b in range(model.LANES):
                connections[s][q][b] = (b % 4, q + 4 * (b // 4), SPECIAL_GAINS[b % len(SPECIAL_GAINS)])
    ingress = [[[(SPECIAL_SAMPLES[(a + s) % 4], SPECIAL_SAMPLES[(a + p + s) % 4]) for a in range(8)] for p in range(4)]
               for s in range(model.SLOTS)]
    result = model.simulate(model.registers(connections), ingress)
    assert result == model.expected(connections, ingress)
    pairs = {(connections[s][q][b][2], ingress[s][connections[s][q][b][0]][connections[s][q][b][1]][0])
             for s in range(model.SLOTS) for q in range(4) for b in range(8)}
    assert pairs >= {(g, x) for g in SPECIAL_GAINS for x in SPECIAL_SAMPLES}


def test_invalid_port_gives_idle_lanes():
    connections = gen_cases.identity_map(model.SLOTS)
    ingress = distinct_ingress(model.SLOTS)
    ingress[1][2] = None
    result = model.simulate(model.registers(connections), ingress)
    assert result[1][2] == [None] * 8
    assert result[1][3] == ingress[1][3]
    assert result == model.expected(connections, ingress)


@pytest.mark.parametrize("slots", [2, 3, 8])
def test_other_slot_counts(slots):
    rng = random.Random(slots)
    for _ in range(10):
        check_structural(random_map(rng, slots, idle=rng.random()), rng, slots)
    assert len(model.registers(model.idle_map(slots), slots)) == slots * (4 * 5 + 8)


# Corrupted store words must show

def test_every_switch_bit_flip_is_detected():
    connections = gen_cases.permutation_map(random.Random(3), model.SLOTS)
    for s in range(model.SLOTS):
        for q in range(model.TILES):
            for b in range(model.LANES):
                port, lane, _ = connections[s][q][b]
                connections[s][q][b] = (port, lane, 128)
    words = model.registers(connections)
    ingress = distinct_ingress(model.SLOTS)
    direct = model.expected(connections, ingress)
    assert model.simulate(words, ingress) == direct

    switch_bits = [(model.tile_address(t, s, f), 20) for t in range(4) for s in range(model.SLOTS)
                   for f in (model.INGRESS_BENES, model.EGRESS_BENES)]
    switch_bits += [(model.middle_address(j, s), 6) for j in range(8) for s in range(model.SLOTS)]
    flips = 0
    for address, width in switch_bits:
        for bit in range(width):
            corrupted = dict(words)
            corrupted[address] ^= 1 << bit
            assert model.simulate(corrupted, ingress) != direct, f"flip of bit {bit} at {address:#06x} not seen"
            flips += 1
        corrupted = dict(words)
        corrupted[address] ^= 1 << width
        assert model.simulate(corrupted, ingress) == direct
    assert flips == model.SLOTS * (4 * 40 + 8 * 6)


def test_copy_and_gain_corruption_is_detected():
    connections = gen_cases.identity_map(model.SLOTS)
    words = model.registers(connections)
    ingress = [[[(100, -100)] * 8 for _ in range(4)] for _ in range(model.SLOTS)]
    direct = model.expected(connections, ingress)
    for t in range(model.TILES):
        for lane in range(model.LANES):
            corrupted = dict(words)
            corrupted[model.tile_address(t, 0, model.COPY)] ^= 8 << (4 * lane)
            assert model.simulate(corrupted, ingress) != direct
            for bit in range(8):
                corrupted = dict(words)
                corrupted[model.tile_address(t, 0, model.GAIN_LOW + lane // 4)] ^= 1 << (8 * (lane % 4) + bit)
                assert model.simulate(corrupted, ingress) != direct

    ingress = distinct_ingress(model.SLOTS)
    direct = model.expected(connections, ingress)
    for bit in range(3):
        corrupted = dict(words)
        corrupted[model.tile_address(2, 3, model.COPY)] ^= 1 << (4 * 5 + bit)
        assert model.simulate(corrupted, ingress) != direct


# Committed cases

def committed_cases():
    names = sorted(gen_cases.case_files(model.SLOTS))
    return sorted({name.split(".")[0] for name in names})


def test_cases_regenerate_byte_identical(tmp_path):
    assert gen_cases.main(["--out", str(tmp_path)]) == 0
    generated = sorted(path.name for path in tmp_path.iterdir())
    assert len(generated) == 38
    for name in generated:
        committed = CASE_DIR / name
        assert committed.is_file(), f"{committed} missing"
        assert committed.read_bytes() == (tmp_path / name).read_bytes(), f"{name} differs from the generator"


@pytest.mark.parametrize("stem", committed_cases())
def test_case_files_agree(stem):
    words = gen_cases.read_cfg(CASE_DIR / f"{stem}.cfg.hex")
    connections = gen_cases.read_map(CASE_DIR / f"{stem}.map.hex", model.SLOTS)
    model.check_map(connections)
    assert len(words) == model.SLOTS * (4 * 5 + 8)
    rng = random.Random(stem)
    for _ in range(4):
        ingress = random_ingress(rng, model.SLOTS)
        assert model.simulate(words, ingress) == model.expected(connections, ingress)
    ingress = distinct_ingress(model.SLOTS)
    assert model.simulate(words, ingress) == model.expected(connections, ingress)

    entries = [connections[s][q][b] for s in range(model.SLOTS) for q in range(4) for b in range(8)]
    name = stem.split("_m")[0]
    if name in ("permute", "swap", "gain", "identity", "saturate"):
        assert None not in entries
        for s in range(model.SLOTS):
            sources = {connections[s][q][b][:2] for q in range(4) for b in range(8)}
            assert len(sources) == 32
    if name == "identity":
        assert entries == [(q, b, 128) for _ in range(model.SLOTS) for q in range(4) for b in range(8)]
    if name == "sparse":
        for s in range(model.SLOTS):
            assert sum(connections[s][q][b] is None for q in range(4) for b in range(8)) == 16
    if name == "gain":
        for s in range(model.SLOTS):
            for q in range(4):
                assert sorted(connections[s][q][b][2] for b in range(8)) == list(gen_cases.SPECIAL_GAINS)
    if name == "multicast":
        for s in range(model.SLOTS):
            idle = sum(connections[s][q][b] is None for q in range(4) for b in range(8))
            sources = {connections[s][q][b][:2] for q in range(4) for b in range(8) if connections[s][q][b]}
            assert 1 <= idle <= 8
            assert len(sources) <= 12


def saturate_case(k):
    connections = gen_cases.read_map(CASE_DIR / f"saturate_m{k}.map.hex", model.SLOTS)
    ingress = gen_cases.read_data(CASE_DIR / f"saturate_m{k}.data.hex", model.SLOTS)
    egress = gen_cases.read_egress(CASE_DIR / f"saturate_m{k}.out.hex", model.SLOTS)
    return connections, ingress, egress


@pytest.mark.parametrize("k", [0, 1])
def test_saturate_case_gives_the_model_output(k):
    connections, ingress, egress = saturate_case(k)
    assert egress == model.expected(connections, ingress)
    assert egress == model.simulate(gen_cases.read_cfg(CASE_DIR / f"saturate_m{k}.cfg.hex"), ingress)


# Every edge on I and on Q in every tile, lane and slot, over both maps
def test_saturate_cases_reach_every_edge():
    reached = {}
    for k in (0, 1):
        connections, ingress, egress = saturate_case(k)
        for s in range(model.SLOTS):
            for q in range(model.TILES):
                for b in range(model.LANES):
                    port, lane, gain = connections[s][q][b]
                    for part in (0, 1):
                        rounded = (ingress[s][port][lane][part] * gain + 64) >> 7
                        edge = [n for n, (_, test) in enumerate(gen_cases.EDGES) if test(rounded)]
                        assert len(edge) == 1, f"map {k} slot {s} egress ({q}, {b}): rounded {rounded} on no edge"
                        reached.setdefault((q, part, edge[0]), set()).add((b, s, gain))
                        assert egress[s][q][b][part] == max(-127, min(127, rounded))
    assert len(reached) == model.TILES * 2 * len(gen_cases.EDGES)
    for places in reached.values():
        assert {b for b, _, _ in places} == set(range(model.LANES))
        assert {s for _, s, _ in places} == set(range(model.SLOTS))
        assert len({g for _, _, g in places}) >= 3


def test_saturate_case_never_leaves_minus_128():
    for k in (0, 1):
        egress = gen_cases.read_egress(CASE_DIR / f"saturate_m{k}.out.hex", model.SLOTS)
        values = [part for slot_out in egress for lanes in slot_out for sample in lanes for part in sample]
        assert -128 not in values
        assert values.count(-127) > values.count(127) > 0


def test_swap_maps_differ_everywhere():
    first = gen_cases.read_map(CASE_DIR / "swap_m0.map.hex", model.SLOTS)
    second = gen_cases.read_map(CASE_DIR / "swap_m1.map.hex", model.SLOTS)
    for s in range(model.SLOTS):
        for q in range(4):
            for b in range(8):
                assert first[s][q][b][:2] != second[s][q][b][:2]
                assert first[s][q][b][2] != second[s][q][b][2]


def test_case_reader_rejects_bad_files(tmp_path):
    good = (CASE_DIR / "identity_m0.cfg.hex").read_text().splitlines()
    path = tmp_path / "bad.cfg.hex"
    path.write_text("\n".join(good[:-1]) + "\n")
    with pytest.raises(ValueError, match="no end marker"):
        gen_cases.read_cfg(path)
    path.write_text("\n".join(good[1:]) + "\n")
    with pytest.raises(ValueError, match="no generator header"):
        gen_cases.read_cfg(path)
    lines = (CASE_DIR / "identity_m0.map.hex").read_text().splitlines()
    path = tmp_path / "bad.map.hex"
    path.write_text("\n".join(lines[:-1]) + "\n")
    with pytest.raises(ValueError):
        gen_cases.read_map(path, model.SLOTS)
    lines = (CASE_DIR / "saturate_m0.out.hex").read_text().splitlines()
    path = tmp_path / "bad.out.hex"
    path.write_text("\n".join(lines[:-1]) + "\n")
    with pytest.raises(ValueError):
        gen_cases.read_egress(path, model.SLOTS)
    path.write_text("\n".join(lines[:-1] + ["00FF00"]) + "\n")
    with pytest.raises(ValueError, match="malformed"):
        gen_cases.read_egress(path, model.SLOTS)
