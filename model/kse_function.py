"""Functional reference of the search engine: keys, buckets, counters and result beats."""

import random

BASE_CODE = {"A": 0, "C": 1, "G": 2, "T": 3}
BASE_LETTER = "ACGT"

KMER_BASES = 16
BEAT_BASES = 32
BANKS = 4
SUBBANKS = 4
BUCKETS = 256
WAYS = 4
CLASSES = 16
SCORE_MAX = 0xFFFF
REMAINDER_MASK = 0xFFFFF


def check_positions(p1, p2):
    if not 0 <= p1 < KMER_BASES:
        raise ValueError(f"P1 {p1} out of range")
    for bank, position in enumerate(p2):
        if not 0 <= position < KMER_BASES:
            raise ValueError(f"P2 of bank {bank} out of range")
        if position == p1:
            raise ValueError(f"P2 of bank {bank} equals P1 ({p1})")


def beat_sizes(length):
    sizes = []
    while length > 0:
        sizes.append(min(BEAT_BASES, length))
        length -= sizes[-1]
    return sizes


def beat_kmers(sizes):
    counts = []
    for index, size in enumerate(sizes):
        counts.append(max(0, size - (KMER_BASES - 1)) if index == 0 else size)
    return counts


def pack_kmer(codes):
    kmer = 0
    for index, code in enumerate(codes):
        kmer |= code << (2 * index)
    return kmer


def kmer_base(kmer, position):
    return (kmer >> (2 * position)) & 3


def route(kmer, p1, p2):
    bank = kmer_base(kmer, p1)
    return bank, kmer_base(kmer, p2[bank])


def compact_key(kmer, p1, p2_bank):
    key = 0
    slot = 0
    for position in range(KMER_BASES):
        if position in (p1, p2_bank):
            continue
        key |= kmer_base(kmer, position) << (2 * slot)
        slot += 1
    return key


def hash_remainder(remainder):
    high = (remainder >> 16) & 0xF
    return (remainder & 0xFF) ^ ((remainder >> 8) & 0xFF) ^ (high | high << 4)


def bucket_and_remainder(key):
    remainder = key >> 8
    return (key & 0xFF) ^ hash_remainder(remainder), remainder


def locate(kmer, p1, p2):
    bank, subbank = route(kmer, p1, p2)
    bucket, remainder = bucket_and_remainder(compact_key(kmer, p1, p2[bank]))
    return bank, subbank, bucket, remainder


class Tables:
    """Bucket words of every sub-bank, indexed by (bank, subbank, macro, bucket)."""

    def __init__(self):
        self.words = {}

    def write(self, bank, subbank, macro, bucket, word):
        self.words[(bank, subbank, macro, bucket)] = word & 0xFFFF_FFFF_FFFF_FFFF

    def read(self, bank, subbank, macro, bucket):
        return self.words.get((bank, subbank, macro, bucket), 0)

    def way(self, bank, subbank, bucket, way):
        word = self.read(bank, subbank, way // 2, bucket)
        return (word >> (32 * (way % 2))) & 0xFFFF_FFFF

    def set_way(self, bank, subbank, bucket, way, entry):
        macro = way // 2
        shift = 32 * (way % 2)
        word = self.read(bank, subbank, macro, bucket)
        word = (word & ~(0xFFFF_FFFF << shift)) | (entry << shift)
        self.write(bank, subbank, macro, bucket, word)

    def lookup(self, bank, subbank, bucket, remainder):
        for way in range(WAYS):
            entry = self.way(bank, subbank, bucket, way)
            target = (entry >> 20) & 0xF
            if target != 0 and entry & REMAINDER_MASK == remainder:
                return target
        return 0

    def insert(self, kmer, target, p1, p2):
        """Place a k-mer in the first empty way of its bucket; False when full or present."""
        bank, subbank, bucket, remainder = locate(kmer, p1, p2)
        empty = None
        for way in range(WAYS):
            entry = self.way(bank, subbank, bucket, way)
            if (entry >> 20) & 0xF == 0:
                if empty is None:
                    empty = way
            elif entry & REMAINDER_MASK == remainder:
                return False
        if empty is None:
            return False
        self.set_way(bank, subbank, bucket, empty, remainder | target << 20)
        return True


def read_kmers(codes):
    kmer = 0
    for index, code in enumerate(codes):
        kmer = (kmer >> 2) | code << (2 * (KMER_BASES - 1))
        if index >= KMER_BASES - 1:
            yield kmer


def score_read(codes, tables, p1, p2):
    """Four result beats of one read."""
    counters = {}
    total = 0
    for kmer in read_kmers(codes):
        total += 1
        bank, subbank, bucket, remainder = locate(kmer, p1, p2)
        target = tables.lookup(bank, subbank, bucket, remainder)
        if target:
            place = (bank, subbank, target)
            counters[place] = min(SCORE_MAX, counters.get(place, 0) + 1)

    # bank join, then fabric join, each saturating
    scores = [0] * CLASSES
    for bank in range(BANKS):
        bank_scores = [0] * CLASSES
        for subbank in range(SUBBANKS):
            for target in range(1, CLASSES):
                count = counters.get((bank, subbank, target), 0)
                bank_scores[target] = min(SCORE_MAX, bank_scores[target] + count)
        for target in range(CLASSES):
            scores[target] = min(SCORE_MAX, scores[target] + bank_scores[target])
    scores[0] = min(SCORE_MAX, total)

    beats = []
    for beat in range(4):
        word = 0
        for lane in range(4):
            word |= scores[4 * beat + lane] << (16 * lane)
        beats.append(word)
    return beats


def stream_beats(codes):
    """Input beats of one read as (tdata, tuser, tlast)."""
    beats = []
    sizes = beat_sizes(len(codes))
    start = 0
    for index, size in enumerate(sizes):
        data = 0
        for position in range(size):
            data |= codes[start + position] << (2 * position)
        beats.append((data, size - 1, index == len(sizes) - 1))
        start += size
    return beats


# Case files

def parse_case(path):
    p1 = 0
    p2 = [1, 1, 1, 1]
    tables = Tables()
    reads = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "position":
                if len(fields) != 6:
                    raise ValueError(f"{path}:{number}: position needs P1 and four P2 values")
                p1 = int(fields[1])
                p2 = [int(value) for value in fields[2:6]]
            elif keyword == "bucket":
                bank, subbank, macro, bucket = (int(value) for value in fields[1:5])
                if bank >= BANKS or subbank >= SUBBANKS or macro > 1 or bucket >= BUCKETS:
                    raise ValueError(f"{path}:{number}: bucket address out of range")
                tables.write(bank, subbank, macro, bucket, int(fields[5], 16))
            elif keyword == "read":
                bases = fields[1].upper() if len(fields) > 1 else ""
                if not bases or any(base not in BASE_CODE for base in bases):
                    raise ValueError(f"{path}:{number}: read needs one or more of A, C, G, T")
                reads.append([BASE_CODE[base] for base in bases])
            else:
                raise ValueError(f"{path}:{number}: unknown keyword {keyword}")
    check_positions(p1, p2)
    return p1, p2, tables, reads


def write_case(path, p1, p2, tables, reads):
    with open(path, "w") as handle:
        handle.write("# kse case: position P1 P2[0..3], bucket BANK SUBBANK MACRO BUCKET WORD, read BASES\n")
        handle.write(f"position {p1} {' '.join(str(value) for value in p2)}\n")
        for (bank, subbank, macro, bucket), word in sorted(tables.words.items()):
            if word:
                handle.write(f"bucket {bank} {subbank} {macro} {bucket} {word:016x}\n")
        for codes in reads:
            handle.write("read " + "".join(BASE_LETTER[code] for code in codes) + "\n")


def random_case(seed, targets=15, target_length=600, reads=64, read_length=150):
    """Random targets loaded into the tables, reads drawn from them, plus odd lengths and noise."""
    generator = random.Random(seed)
    p1 = generator.randrange(KMER_BASES)
    p2 = [generator.choice([p for p in range(KMER_BASES) if p != p1]) for _ in range(BANKS)]
    tables = Tables()
    genomes = []
    for target in range(1, targets + 1):
        genome = [generator.randrange(4) for _ in range(target_length)]
        genomes.append(genome)
        for kmer in read_kmers(genome):
            tables.insert(kmer, target, p1, p2)

    lengths = [1, 15, 16, 17, 20, 31, 32, 33, 47, 48]
    samples = []
    for index in range(reads):
        length = lengths[index] if index < len(lengths) else read_length
        genome = generator.choice(genomes)
        start = generator.randrange(len(genome) - length)
        codes = genome[start:start + length]
        if index % 8 == 7:
            codes = [generator.randrange(4) for _ in range(length)]
        samples.append(codes)
    return p1, p2, tables, samples
