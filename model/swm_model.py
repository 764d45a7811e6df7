"""Reference model of the switch matrix, from connection map to store words and egress samples.

A connection map is routed into store words in three steps. Copies are placed
on the ingress tile's copy outputs, every connection gets a middle switch by
splitting the tile-to-tile multigraph along closed trails, and each Benes
network is set by the looping algorithm. simulate() then applies the store
words to samples structurally, and expected() gives the map's direct meaning.
"""

import benes

SLOTS = 4
TILES = 4
LANES = 8
MIDDLES = 8
GAIN_MAX = 255

# Egress range, symmetric so that a later negation cannot overflow
OUTPUT_MIN = -127
OUTPUT_MAX = 127

# Store fields and addresses
COPY = 0
INGRESS_BENES = 1
EGRESS_BENES = 2
GAIN_LOW = 3
GAIN_HIGH = 4
FIELDS = 5
TILE_BASE = 0x1000
MIDDLE_BASE = 0x2000

INVALID = (0, 0, 0)


class MapError(ValueError):
    """A connection map that the registers cannot express."""


def tile_address(tile, slot, field):
    return TILE_BASE + 0x100 * tile + 0x20 * slot + 4 * field


def middle_address(switch, slot):
    return MIDDLE_BASE + 0x20 * switch + 4 * slot


def gain_product(sample, gain):
    """(x * g + 64) >>> 7 for one signed 8-bit component, saturated to -127..+127."""
    value = (sample * gain + 64) >> 7
    return max(OUTPUT_MIN, min(OUTPUT_MAX, value))


def idle_map(slots=SLOTS):
    return [[[None] * LANES for _ in range(TILES)] for _ in range(slots)]


def check_map(connections, slots=SLOTS):
    """Raise MapError unless connections[slot][q][b] is a valid map."""
    if len(connections) != slots:
        raise MapError(f"map has {len(connections)} slots, expected {slots}")
    for slot, slot_map in enumerate(connections):
        if len(slot_map) != TILES or any(len(lanes) != LANES for lanes in slot_map):
            raise MapError(f"slot {slot}: expected {TILES} egress ports of {LANES} lanes")
        copies = [0] * TILES
        for port in range(TILES):
            for lane in range(LANES):
                entry = slot_map[port][lane]
                if entry is None:
                    continue
                if not (isinstance(entry, tuple) and len(entry) == 3 and all(isinstance(n, int) for n in entry)):
                    raise MapError(f"slot {slot}: egress ({port}, {lane}) has bad entry {entry!r}")
                source_port, source_lane, gain = entry
                if not (0 <= source_port < TILES and 0 <= source_lane < LANES and 0 <= gain <= GAIN_MAX):
                    raise MapError(f"slot {slot}: egress ({port}, {lane}) has bad entry {entry}")
                copies[source_port] += 1
        for port, count in enumerate(copies):
            if count > LANES:
                raise MapError(
                    f"slot {slot}: ingress port {port} feeds {count} egress lanes, "
                    f"but the copy stage of its tile has {LANES} outputs"
                )


def colour_edges(edges, degree=LANES):
    """Give each (left, right) edge a colour below degree, proper at both ends.

    The multigraph is padded to a regular one of the given degree (a power of
    two) and halved again and again by walking closed trails and splitting
    their edges by direction, so every node keeps half of its edges in each
    half. Left and right nodes are numbered 0 to TILES - 1.
    """
    all_edges = list(edges)
    left = [0] * TILES
    right = [0] * TILES
    for a, b in all_edges:
        left[a] += 1
        right[b] += 1
    if max(left + right, default=0) > degree:
        raise MapError(f"a tile has more than {degree} connections")

    # Pad with dummy edges
    b = 0
    for a in range(TILES):
        while left[a] < degree:
            while right[b] == degree:
                b += 1
            all_edges.append((a, b))
            left[a] += 1
            right[b] += 1

    def split(ids, size):
        if size == 1:
            return [ids]
        adjacent = [[] for _ in range(2 * TILES)]
        for e in ids:
            a, b = all_edges[e]
            adjacent[a].append(e)
            adjacent[TILES + b].append(e)
        used = set()
        cursor = [0] * (2 * TILES)
        halves = ([], [])
        for start in range(2 * TILES):
            node = start
            while True:
                while cursor[node] < len(adjacent[node]) and adjacent[node][cursor[node]] in used:
                    cursor[node] += 1
                if cursor[node] == len(adjacent[node]):
                    break
                e = adjacent[node][cursor[node]]
                used.add(e)
                a, b = all_edges[e]
                if node < TILES:
                    halves[0].append(e)
                    node = TILES + b
                else:
                    halves[1].append(e)
                    node = a

            # Every degree is even, so the trail ends where it began
            assert node == start
        return split(halves[0], size // 2) + split(halves[1], size // 2)

    colour = [None] * len(all_edges)
    for c, matching in enumerate(split(list(range(len(all_edges))), degree)):
        for e in matching:
            colour[e] = c
    return colour[:len(edges)]


def route_slot(slot_map):
    """Store words of one slot: (tile words [t][field], middle words [j])."""
    copy = [[None] * LANES for _ in range(TILES)]
    gains = [[0] * LANES for _ in range(TILES)]
    connections = []

    # Copy outputs. A source lane takes the output of its own number while that
    # is free, so a unicast map leaves the copy stage straight.
    for port in range(TILES):
        own = [(q, b, entry[1]) for q in range(TILES) for b in range(LANES)
               if (entry := slot_map[q][b]) is not None and entry[0] == port]
        output = [None] * len(own)
        for n, (_, _, lane) in enumerate(own):
            if copy[port][lane] is None:
                copy[port][lane] = lane
                output[n] = lane
        spare = iter([lane for lane in range(LANES) if copy[port][lane] is None])
        for n, (q, b, lane) in enumerate(own):
            if output[n] is None:
                output[n] = next(spare)
                copy[port][output[n]] = lane
            connections.append((port, output[n], q, b))

    for q in range(TILES):
        for b in range(LANES):
            if slot_map[q][b] is not None:
                gains[q][b] = slot_map[q][b][2]

    # Middle switches, then each network's partial permutation
    middle_of = colour_edges([(port, q) for port, _, q, _ in connections], MIDDLES)
    ingress = [[None] * LANES for _ in range(TILES)]
    egress = [[None] * MIDDLES for _ in range(TILES)]
    middle = [[None] * TILES for _ in range(MIDDLES)]
    for (port, output, q, b), j in zip(connections, middle_of):
        ingress[port][output] = j
        middle[j][port] = q
        egress[q][j] = b

    tile_words = []
    for t in range(TILES):
        words = [0] * FIELDS
        for lane in range(LANES):
            if copy[t][lane] is not None:
                words[COPY] |= (8 | copy[t][lane]) << (4 * lane)
        words[INGRESS_BENES] = benes.route(ingress[t])
        words[EGRESS_BENES] = benes.route(egress[t])
        for lane in range(LANES):
            words[GAIN_LOW + lane // 4] |= gains[t][lane] << (8 * (lane % 4))
        tile_words.append(words)
    middle_words = [benes.route(middle[j]) for j in range(MIDDLES)]
    return tile_words, middle_words


def registers(connections, slots=SLOTS):
    """Every store word of a map, {address: data} in address order."""
    check_map(connections, slots)
    routed = [route_slot(slot_map) for slot_map in connections]
    words = {}
    for t in range(TILES):
        for s in range(slots):
            for field in range(FIELDS):
                words[tile_address(t, s, field)] = routed[s][0][t][field]
    for j in range(MIDDLES):
        for s in range(slots):
            words[middle_address(j, s)] = routed[s][1][j]
    return words


def _word(sample):
    if sample is None:
        return INVALID
    return (1, sample[0], sample[1])


def simulate(words, ingress, slots=SLOTS):
    """Egress samples from store words, through the wired network.

    ingress[s][p] is None for a port that is not valid, else eight (I, Q)
    pairs. The result egress[s][q][b] is None for a lane that is not valid,
    else an (I, Q) pair. A store word missing from words reads as zero, as
    after reset.
    """
    egress = []
    for s in range(slots):
        def field(t, f):
            return words.get(tile_address(t, s, f), 0)

        # Copy stage and ingress networks
        up = []
        for t in range(TILES):
            lanes = [_word(sample) for sample in ingress[s][t]] if ingress[s][t] is not None else [INVALID] * LANES
            copy = field(t, COPY)
            copied = []
            for lane in range(LANES):
                select = (copy >> (4 * lane)) & 0xF
                copied.append(lanes[select & 7] if select & 8 else INVALID)
            up.append(benes.apply(copied, field(t, INGRESS_BENES) & 0xFFFFF, LANES))

        # Middle stage
        down = [[None] * MIDDLES for _ in range(TILES)]
        for j in range(MIDDLES):
            inputs = [up[t][j] for t in range(TILES)]
            outputs = benes.apply(inputs, words.get(middle_address(j, s), 0) & 0x3F, TILES)
            for t in range(TILES):
                down[t][j] = outputs[t]

        # Egress networks and gain
        slot_out = []
        for t in range(TILES):
            lanes = benes.apply(down[t], field(t, EGRESS_BENES) & 0xFFFFF, MIDDLES)
            gain_words = field(t, GAIN_LOW) | field(t, GAIN_HIGH) << 32
            out = []
            for lane, (valid, sample_i, sample_q) in enumerate(lanes):
                gain = (gain_words >> (8 * lane)) & 0xFF
                out.append((gain_product(sample_i, gain), gain_product(sample_q, gain)) if valid else None)
            slot_out.append(out)
        egress.append(slot_out)
    return egress


def expected(connections, ingress, slots=SLOTS):
    """Egress samples from the connection map's direct meaning."""
    egress = []
    for s in range(slots):
        slot_out = []
        for q in range(TILES):
            out = []
            for b in range(LANES):
                entry = connections[s][q][b]
                if entry is None or ingress[s][entry[0]] is None:
                    out.append(None)
                    continue
                port, lane, gain = entry
                sample_i, sample_q = ingress[s][port][lane]
                out.append((gain_product(sample_i, gain), gain_product(sample_q, gain)))
            slot_out.append(out)
        egress.append(slot_out)
    return egress
