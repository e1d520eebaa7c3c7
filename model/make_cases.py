import argparse
import os
import random
from collections import namedtuple

import lz_model
from lz_model import BLOCK_BYTES, Cluster

Block = namedtuple("Block", "data tag first tail_only", defaults=(False,))
Stream = namedtuple("Stream", "engines blocks")

WORDS = (
    "the of and to in is that it for as with was on be by this are from at or an have not which but all "
    "were when we there can more if will one been their has would so what about out up into them some "
    "only other than then its also time two over these like new first any very may after most where "
    "block engine window table buffer match length offset token literal stream queue state ready done "
    "write read clock reset value count bytes tag status host data cache line page entry field "
    "compress history position hash bucket verifier lane credit merge drain slot bank tail prime"
).split()

LOG_STATES = ("idle", "ready", "done", "wait", "error", "retry")

ENGINE_UNPRIMED_KINDS = (
    "zero", "periodic3", "text", "random", "periodic17", "log", "fit", "overfit", "periodic4000", "text", "stale",
)

STALE_DISTANCE = 40
STALE_SPACING = 600


def zero_block(source):
    return bytes(BLOCK_BYTES)


def periodic_block(source, period):
    pattern = source.randbytes(period)
    return (pattern * (BLOCK_BYTES // period + 1))[:BLOCK_BYTES]


def random_block(source):
    return source.randbytes(BLOCK_BYTES)


def text_block(source):
    text = []
    size = 0
    while size < BLOCK_BYTES:
        count = source.randint(4, 16)
        words = [source.choice(WORDS) for _ in range(count)]
        words[0] = words[0].capitalize()
        sentence = " ".join(words) + source.choice((". ", ". ", ", ", ".\n"))
        text.append(sentence)
        size += len(sentence)
    return "".join(text).encode()[:BLOCK_BYTES]


def log_block(source, counter):
    lines = []
    size = 0
    while size < BLOCK_BYTES:
        counter[0] += source.randint(1, 3)
        line = "queue %d block %06d tag %04x state %s bytes %d\n" % (
            source.randint(0, 3), counter[0], source.randrange(1 << 16),
            source.choice(LOG_STATES), source.randint(100, 4096))
        lines.append(line)
        size += len(line)
    return "".join(lines).encode()[:BLOCK_BYTES]


def fitted_block(cluster, source, first, units):
    # tune repeated runs until the packed block holds exactly units times 9 bits
    state = cluster.snapshot()
    for attempt in range(200):
        base = bytearray(source.randbytes(BLOCK_BYTES))
        runs = source.randint(36, 39)
        starts = [200 + 95 * index for index in range(runs + 1)]
        distances = [source.randint(16, 120) for _ in starts]
        for extra in [0] + list(range(4, 17)):
            data = bytearray(base)
            lengths = [14] * runs + [extra]
            for start, distance, length in zip(starts, distances, lengths):
                for index in range(length):
                    data[start + index] = data[start - distance + index]
            cluster.restore(state)
            result = cluster.push(bytes(data), first=first)
            if result.nbits == 9 * units:
                cluster.restore(state)
                return bytes(data)
            if result.nbits < 9 * units:
                break
    raise RuntimeError("no block of %d units found" % units)


def stale_block(cluster, source, first):
    # An entry left by the previous block keeps its verifier while the window at its position now
    # holds this block. Each place repeats 4 bytes that the previous block hashed 40 bytes earlier and
    # changes byte 1, 2 or 3 there, so the candidate is chosen and its match length is that byte.
    engine = cluster.count % cluster.engines
    table = cluster.tables[engine]
    previous = cluster.previous
    tail = None if first else previous
    survivors = []
    for position in range(lz_model.LAST_HASHED + 1):
        bucket, verifier = lz_model.hash_key(previous, position)
        way = position % lz_model.WAYS
        if table.positions[way][bucket] == position and table.verifiers[way][bucket] == verifier:
            survivors.append(position)
    for attempt in range(200):
        data = bytearray(text_block(source))
        places = []
        for differ in (1, 2, 3):
            low = STALE_SPACING * len(places) + 300 + source.randrange(200)
            start = next(position for position in survivors if position >= low)
            end = start + STALE_DISTANCE
            data[start:start + 4] = previous[start:start + 4]
            data[start + differ] ^= 1 + source.randrange(255)
            data[end:end + 4] = previous[start:start + 4]
            data[end + 4:end + lz_model.MATCH_BYTES] = data[start + 4:start + lz_model.MATCH_BYTES]
            places.append((end, differ))
        trace = []
        tokens = lz_model.compress(table.copy(), bytes(data), tail, cluster.match_bytes, trace)
        starts = set()
        position = 0
        for token in tokens:
            starts.add(position)
            position += token.length if isinstance(token, lz_model.Match) else 1
        if all(trace[end] == (STALE_DISTANCE, differ) and end in starts for end, differ in places):
            return bytes(data)
    raise RuntimeError("no block with stale candidates found")


def build(cluster, source, kind, counter, first):
    if kind == "zero":
        return zero_block(source)
    if kind.startswith("periodic"):
        return periodic_block(source, int(kind[len("periodic"):]))
    if kind == "text":
        return text_block(source)
    if kind == "log":
        return log_block(source, counter)
    if kind == "random":
        return random_block(source)
    if kind == "fit":
        return fitted_block(cluster, source, first, 3640)
    if kind == "overfit":
        return fitted_block(cluster, source, first, 3641)
    if kind == "stale":
        return stale_block(cluster, source, first)
    raise ValueError(kind)


def make_stream(engines, seed, plan):
    source = random.Random(seed)
    cluster = Cluster(engines=engines)
    counter = [0]
    blocks = []
    for index, (kind, first) in enumerate(plan):
        tag = (seed * 0x100 + index) & 0xFFFF
        if isinstance(kind, int):
            data = blocks[kind].data
        else:
            data = build(cluster, source, kind, counter, first)
        cluster.push(data, tag, first)
        blocks.append(Block(data, tag, first))
    return Stream(engines, blocks)


def period_stream(engines, seed, period, count):
    source = random.Random(seed)
    pattern = source.randbytes(period)
    total = pattern * (count * BLOCK_BYTES // period + 1)
    blocks = []
    for index in range(count):
        data = total[index * BLOCK_BYTES:(index + 1) * BLOCK_BYTES]
        blocks.append(Block(data, (seed * 0x100 + index) & 0xFFFF, index == 0))
    return blocks


def streams():
    result = {}

    # cluster streams
    workload = []
    for index in range(40):
        kind = "log" if index % 3 == 2 else "text"
        if index == 17:
            kind = "random"
        workload.append((kind, index % 13 == 0))
    result["workload"] = make_stream(8, 1, workload)

    result["mixed"] = make_stream(8, 2, [
        ("random", False), ("text", True), ("text", False), ("random", False), ("log", True), ("log", False),
        ("fit", False), ("random", False), ("zero", True), ("overfit", False), ("text", False), ("random", True),
        ("text", False), ("log", False), ("fit", True), ("random", False), ("text", False), ("periodic5", False),
    ])

    result["chained"] = make_stream(8, 3, [("log", index == 0) for index in range(20)])

    periodic = make_stream(8, 4, [
        ("zero", True), ("zero", False), ("periodic2", True), ("periodic3", False), ("periodic7", False),
        ("periodic16", True), ("periodic17", False), ("periodic100", False), ("periodic4031", True),
        (8, False), ("zero", False),
    ])
    blocks = list(periodic.blocks)
    for period, seed in ((4032, 41), (4033, 42)):
        blocks += period_stream(8, seed, period, 3)
    result["periodic"] = replay(8, blocks)

    before = make_stream(8, 5, [("log" if index % 2 else "text", index == 0) for index in range(12)])
    result["reset_before"] = before
    after = [Block(before.blocks[9].data, 0x0500, False)]
    after += make_stream(8, 6, [("text", False), ("log", False), ("random", False), ("text", False),
                                ("log", False), ("text", True), ("log", False)]).blocks
    result["reset_after"] = replay(8, after)

    # random blocks that all leave raw, each primed with the one before
    result["raw"] = make_stream(8, 8, [("random", index == 0) for index in range(40)])

    # raw blocks on every engine, then unprimed blocks that open with a run
    rounds = [("random", index == 0) for index in range(8)]
    rounds += [("zero" if index % 2 else "periodic1", True) for index in range(8)]
    result["rounds"] = make_stream(8, 7, rounds)

    # engine streams
    result["engine_unprimed"] = make_stream(1, 11, [(kind, True) for kind in ENGINE_UNPRIMED_KINDS])
    result["engine_primed"] = make_stream(1, 12, [
        ("text", True), ("text", False), ("zero", False), ("log", False), ("random", False), ("log", False),
        ("fit", False), ("periodic3", False), ("overfit", False), ("text", False),
    ])
    chained = make_stream(1, 13, [("log", index == 0) for index in range(6)]).blocks
    chained += period_stream(1, 14, 4032, 3)
    chained[6] = chained[6]._replace(first=False)
    result["engine_chained"] = replay(1, chained)

    # a primed block straight after an engine reset, its tail given as a block of its own
    restart = make_stream(1, 15, [("text", True), ("text", False), ("log", False)]).blocks
    restart[0] = restart[0]._replace(tail_only=True)
    result["engine_restart"] = replay(1, restart)
    return result


def replay(engines, blocks):
    return Stream(engines, list(blocks))


def hex_line(value, digits):
    return "%0*x\n" % (digits, value)


def block_lines(data):
    words = [int.from_bytes(data[16 * number:16 * (number + 1)], "little") for number in range(BLOCK_BYTES // 16)]
    return [hex_line(word, 32) for word in words]


def write_stream(directory, name, stream, match_bytes):
    cluster = Cluster(engines=stream.engines, match_bytes=match_bytes)
    banner = "// generated by model/make_cases.py, do not edit\n"
    data_lines = [banner]
    meta_lines = [banner]
    token_lines = [banner]
    tail = None
    for block in stream.blocks:
        if block.tail_only:
            tail = block.data
            data_lines += block_lines(block.data)
            meta_lines.append(hex_line(block.tag | 1 << 20 | 1 << 23, 24))
            continue
        result = cluster.push(block.data, block.tag, block.first, tail)
        tail = None
        data_lines += block_lines(block.data)
        flags = int(result.first) | int(result.primed) << 1 | int(result.raw) << 2 | int(result.overflow) << 3
        flags |= 1 << 7
        meta = result.tag | flags << 16 | result.nbytes << 32 | result.nwords << 48
        meta |= result.matches << 64 | result.engine << 80
        meta_lines.append(hex_line(meta, 24))
        if not result.raw:
            token_lines += [hex_line(word, 32) for word in result.words]
    for suffix, lines in (("data", data_lines), ("meta", meta_lines), ("tokens", token_lines)):
        with open(os.path.join(directory, "%s.%s.hex" % (name, suffix)), "w") as handle:
            handle.writelines(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--match-bytes", type=int, default=lz_model.MATCH_BYTES)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name, stream in sorted(streams().items()):
        write_stream(arguments.out, name, stream, arguments.match_bytes)


if __name__ == "__main__":
    main()
