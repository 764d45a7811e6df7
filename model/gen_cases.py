#!/usr/bin/env python3
"""Write the connection-map test cases, as store writes and as maps, for $readmemh."""

import argparse
import random
import sys
from pathlib import Path

import swm_model as model

SPECIAL_GAINS = (0, 1, 64, 127, 128, 129, 254, 255)
END_OF_WRITES = 0xFFFF << 32
GENERATOR = "model/gen_cases.py"


# Map builders

def permutation_map(rng, slots):
    connections = model.idle_map(slots)
    for s in range(slots):
        sources = list(range(model.TILES * model.LANES))
        rng.shuffle(sources)
        for n, source in enumerate(sources):
            connections[s][n // model.LANES][n % model.LANES] = (source // model.LANES, source % model.LANES, rng.randrange(256))
    return connections


def multicast_map(rng, slots, concentrate=False):
    """Few source lanes per port, each copied to many egress lanes, some lanes idle."""
    connections = model.idle_map(slots)
    for s in range(slots):
        lanes = [(q, b) for q in range(model.TILES) for b in range(model.LANES)]
        rng.shuffle(lanes)
        budget = [model.LANES] * model.TILES
        for _ in range(rng.randint(2, 8)):
            budget[rng.choice([p for p in range(model.TILES) if budget[p] > 1])] -= 1

        for port in range(model.TILES):
            sources = rng.sample(range(model.LANES), rng.randint(1, 3))[:budget[port]]
            copies = sources + [rng.choice(sources) for _ in range(budget[port] - len(sources))]
            for lane in copies:
                q, b = lanes.pop()
                connections[s][q][b] = (port, lane, rng.randrange(256))

    # Every copy of a port in one egress tile, so one tile pair uses seven middle switches
    if concentrate:
        connections[0] = [[None] * model.LANES for _ in range(model.TILES)]
        for port in range(model.TILES):
            q = (port + 1) % model.TILES
            for b in range(model.LANES - 1):
                lane = port if b < 4 else model.LANES - 1 - port
                connections[0][q][b] = (port, lane, rng.randrange(256))
    return connections


def sparse_map(rng, slots):
    connections = model.idle_map(slots)
    lanes = model.TILES * model.LANES
    for s in range(slots):
        for sink, source in zip(rng.sample(range(lanes), lanes // 2), rng.sample(range(lanes), lanes // 2)):
            connections[s][sink // model.LANES][sink % model.LANES] = (source // model.LANES, source % model.LANES, rng.randrange(256))
    return connections


def identity_map(slots):
    connections = model.idle_map(slots)
    for s in range(slots):
        for q in range(model.TILES):
            for b in range(model.LANES):
                connections[s][q][b] = (q, b, 128)
    return connections


def swap_maps(rng, slots):
    """Two full permutations that differ in source and gain on every lane of every slot."""
    first = permutation_map(rng, slots)
    second = model.idle_map(slots)
    lanes = model.TILES * model.LANES
    for s in range(slots):
        while True:
            derangement = list(range(lanes))
            rng.shuffle(derangement)
            if all(derangement[n] != n for n in range(lanes)):
                break
        for n in range(lanes):
            other = derangement[n]
            port, lane, _ = first[s][other // model.LANES][other % model.LANES]
            old_gain = first[s][n // model.LANES][n % model.LANES][2]
            gain = (old_gain + rng.randrange(1, 256)) % 256
            second[s][n // model.LANES][n % model.LANES] = (port, lane, gain)
    return [first, second]


def gain_maps(rng, slots, count=2):
    """Full permutations whose gains rotate through SPECIAL_GAINS in every egress tile."""
    maps = []
    for k in range(count):
        connections = permutation_map(rng, slots)
        for s in range(slots):
            for q in range(model.TILES):
                for b in range(model.LANES):
                    port, lane, _ = connections[s][q][b]
                    connections[s][q][b] = (port, lane, SPECIAL_GAINS[(q + b + s + k) % len(SPECIAL_GAINS)])
        maps.append(connections)
    return maps


# Rounded products around the egress limits, each a test on (x * g + 64) >>> 7
EDGES = (
    ("at -128", lambda rounded: rounded == -128),
    ("below -128", lambda rounded: rounded < -128),
    ("at -127", lambda rounded: rounded == -127),
    ("above +127", lambda rounded: rounded > 127),
    ("at -126", lambda rounded: rounded == -126),
)
EDGE_GAINS = (128, 129, 130, 150, 191, 200, 254, 255, 127, 171)


def edge_samples(edge, gain):
    _, test = EDGES[edge]
    return [x for x in range(-128, 128) if test((x * gain + 64) >> 7)]


def saturate_cases(rng, slots, count=2):
    """Full permutations with ingress samples chosen so that every egress lane meets an edge on I and on Q.

    Lane b of slot s in map k takes edge (b + s + k) on I and the edge two or
    three further on Q, so every tile sees every edge on I and on Q in every
    lane over the frame. The gain is the first of EDGE_GAINS, from a rotating
    start, for which both edges can be reached.
    """
    cases = []
    for k in range(count):
        connections = permutation_map(rng, slots)
        ingress = [[[None] * model.LANES for _ in range(model.TILES)] for _ in range(slots)]
        for s in range(slots):
            for q in range(model.TILES):
                for b in range(model.LANES):
                    port, lane, _ = connections[s][q][b]
                    edge_i = (b + s + k) % len(EDGES)
                    edge_q = (edge_i + 2 + k) % len(EDGES)
                    start = q + 2 * b + 3 * s + k
                    for n in range(len(EDGE_GAINS)):
                        gain = EDGE_GAINS[(start + n) % len(EDGE_GAINS)]
                        if edge_samples(edge_i, gain) and edge_samples(edge_q, gain):
                            break
                    else:
                        raise ValueError(f"no gain reaches edges {edge_i} and {edge_q}")
                    connections[s][q][b] = (port, lane, gain)
                    ingress[s][port][lane] = (rng.choice(edge_samples(edge_i, gain)), rng.choice(edge_samples(edge_q, gain)))
        cases.append((connections, ingress))
    return cases


CASES = {
    "permute": lambda rng, slots: [permutation_map(rng, slots) for _ in range(4)],
    "multicast": lambda rng, slots: [multicast_map(rng, slots, concentrate=(k == 0)) for k in range(4)],
    "swap": swap_maps,
    "gain": gain_maps,
    "identity": lambda rng, slots: [identity_map(slots)],
    "sparse": lambda rng, slots: [sparse_map(rng, slots) for _ in range(2)],
}

# Cases that come with their ingress samples and the egress samples that the model expects
SAMPLED_CASES = {
    "saturate": saturate_cases,
}

SEEDS = {"permute": 1701, "multicast": 1702, "swap": 1703, "gain": 1704, "identity": 1705, "sparse": 1706, "saturate": 1707}


# File formats

def map_word(entry):
    if entry is None:
        return 0
    port, lane, gain = entry
    return 1 << 16 | (port * model.LANES + lane) << 8 | gain


def cfg_lines(connections, slots):
    words = model.registers(connections, slots)
    lines = [f"{address:04X}{data:08X}" for address, data in words.items()]
    return lines + [f"{END_OF_WRITES:012X}"]


def map_lines(connections, slots):
    return [f"{map_word(connections[s][q][b]):06X}"
            for s in range(slots) for q in range(model.TILES) for b in range(model.LANES)]


def sample_word(sample):
    return (sample[0] & 0xFF) << 8 | sample[1] & 0xFF


def data_lines(ingress, slots):
    return [f"{sample_word(ingress[s][p][a]):04X}"
            for s in range(slots) for p in range(model.TILES) for a in range(model.LANES)]


def egress_lines(egress, slots):
    return [f"{0 if egress[s][q][b] is None else 1 << 16 | sample_word(egress[s][q][b]):06X}"
            for s in range(slots) for q in range(model.TILES) for b in range(model.LANES)]


def case_files(slots):
    """{file name: text} of every case."""
    files = {}
    cases = [(name, [(connections, None) for connections in build(random.Random(SEEDS[name]), slots)])
             for name, build in CASES.items()]
    cases += [(name, build(random.Random(SEEDS[name]), slots)) for name, build in SAMPLED_CASES.items()]
    for name, maps in cases:
        for k, (connections, ingress) in enumerate(maps):
            stem = f"{name}_m{k}"
            header = f"// Generated by {GENERATOR} --slots {slots}, case {name}, map {k}"
            cfg = [header + ": store writes as {address[15:0], data[31:0]}, ended by FFFF00000000"]
            cfg += cfg_lines(connections, slots)
            lanes = [header + ": line slot*32 + q*8 + b holds connected in bit 16, source p*8 + a in bits 12:8, gain in bits 7:0"]
            lanes += map_lines(connections, slots)
            files[stem + ".cfg.hex"] = "\n".join(cfg) + "\n"
            files[stem + ".map.hex"] = "\n".join(lanes) + "\n"
            if ingress is None:
                continue
            data = [header + ": line slot*32 + p*8 + a holds the ingress sample, I in bits 15:8, Q in bits 7:0"]
            data += data_lines(ingress, slots)
            egress = [header + ": line slot*32 + q*8 + b holds valid in bit 16 and the model's egress sample, I in bits 15:8, Q in bits 7:0"]
            egress += egress_lines(model.expected(connections, ingress, slots), slots)
            files[stem + ".data.hex"] = "\n".join(data) + "\n"
            files[stem + ".out.hex"] = "\n".join(egress) + "\n"
    return files


def _data_lines(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("// Generated by "):
        raise ValueError(f"{path}: no generator header")
    return lines[1:]


def read_cfg(path):
    """Store writes of a .cfg.hex file as {address: data}."""
    words = {}
    lines = _data_lines(path)
    for n, line in enumerate(lines):
        value = int(line, 16)
        if value == END_OF_WRITES:
            if n != len(lines) - 1:
                raise ValueError(f"{path}: lines after the end marker")
            return words
        words[value >> 32] = value & 0xFFFFFFFF
    raise ValueError(f"{path}: no end marker")


def read_map(path, slots):
    """Connection map of a .map.hex file."""
    lines = _data_lines(path)
    if len(lines) != slots * model.TILES * model.LANES:
        raise ValueError(f"{path}: {len(lines)} lines for {slots} slots")
    connections = model.idle_map(slots)
    for n, line in enumerate(lines):
        value = int(line, 16)
        if value >> 17 or (value >> 13) & 7:
            raise ValueError(f"{path}: line {n + 2} has reserved bits set")
        if value >> 16:
            source = (value >> 8) & 0x1F
            slot, lane = divmod(n, model.TILES * model.LANES)
            connections[slot][lane // model.LANES][lane % model.LANES] = (source // model.LANES, source % model.LANES, value & 0xFF)
        elif value:
            raise ValueError(f"{path}: line {n + 2} is idle but not zero")
    return connections


def _signed(byte):
    return byte - 256 if byte & 0x80 else byte


def read_data(path, slots):
    """Ingress samples of a .data.hex file, [slot][p][a] = (I, Q)."""
    lines = _data_lines(path)
    if len(lines) != slots * model.TILES * model.LANES:
        raise ValueError(f"{path}: {len(lines)} lines for {slots} slots")
    values = [int(line, 16) for line in lines]
    if any(value >> 16 for value in values):
        raise ValueError(f"{path}: a sample wider than 16 bits")
    samples = [(_signed(value >> 8), _signed(value & 0xFF)) for value in values]
    return [[samples[32 * s + 8 * p:32 * s + 8 * p + 8] for p in range(model.TILES)] for s in range(slots)]


def read_egress(path, slots):
    """Egress samples of a .out.hex file, [slot][q][b] = (I, Q) or None."""
    lines = _data_lines(path)
    if len(lines) != slots * model.TILES * model.LANES:
        raise ValueError(f"{path}: {len(lines)} lines for {slots} slots")
    egress = [[[None] * model.LANES for _ in range(model.TILES)] for _ in range(slots)]
    for n, line in enumerate(lines):
        value = int(line, 16)
        if value >> 17 or (not value >> 16 and value):
            raise ValueError(f"{path}: line {n + 2} is malformed")
        if value >> 16:
            s, lane = divmod(n, model.TILES * model.LANES)
            egress[s][lane // model.LANES][lane % model.LANES] = (_signed((value >> 8) & 0xFF), _signed(value & 0xFF))
    return egress


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("--slots", type=int, default=model.SLOTS)
    args = parser.parse_args(argv)
    if not 2 <= args.slots <= 8:
        parser.error("--slots must be 2 to 8")

    args.out.mkdir(parents=True, exist_ok=True)
    files = case_files(args.slots)
    for name, text in files.items():
        (args.out / name).write_text(text, newline="\n")
    print(f"wrote {len(files)} files to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
