from . import bch

ROWS = 256
COLUMNS = 256
INFO_COLUMNS = COLUMNS - bch.PARITY
INFO_MASK = (1 << INFO_COLUMNS) - 1


def bit_planes(values, width):
    return [[j for j, value in enumerate(values) if value >> s & 1] for s in range(width)]


def byte_tables(values):
    tables = []
    for base in range(0, len(values), 8):
        chunk = values[base:base + 8]
        chunk += [0] * (8 - len(chunk))
        table = [0] * 256
        for byte in range(1, 256):
            low = byte & -byte
            table[byte] = table[byte ^ low] ^ chunk[low.bit_length() - 1]
        tables.append(table)
    return tables


def column_sums(rows, planes):
    # one 256-bit XOR per plane covers all columns at once
    sums = [0] * COLUMNS
    for s, members in enumerate(planes):
        plane = 0
        for j in members:
            plane ^= rows[j]
        bit = 1 << s
        while plane:
            low = plane & -plane
            sums[low.bit_length() - 1] |= bit
            plane ^= low
    return sums


def table_sum(value, tables):
    total = 0
    for table, byte in zip(tables, value.to_bytes(len(tables), "little")):
        total ^= table[byte]
    return total


COLUMN_PLANES = bit_planes(bch.CONTRIB[:ROWS], bch.PARITY)
ROW_TABLES = byte_tables(bch.CONTRIB[ROWS:])


def row_syndrome(row):
    return table_sum(row, ROW_TABLES)


def index_syndromes(previous_rows, rows):
    columns = column_sums(previous_rows, COLUMN_PLANES)
    return [columns[r] ^ row_syndrome(rows[r]) for r in range(ROWS)]


def column(rows, r):
    value = 0
    for j, row in enumerate(rows):
        value |= (row >> r & 1) << j
    return value


def codeword_positions(previous_rows, rows, r):
    positions = [j for j in range(ROWS) if previous_rows[j] >> r & 1]
    positions += [ROWS + c for c in range(COLUMNS) if rows[r] >> c & 1]
    return positions


class Encoder:
    def __init__(self, code=bch.CODE):
        self.code = code
        self.column_planes = bit_planes(code.parity_row[:ROWS], bch.PARITY)
        self.row_tables = byte_tables(code.parity_row[ROWS:])
        self.previous = [0] * ROWS

    def encode(self, info_rows):
        parities = column_sums(self.previous, self.column_planes)
        rows = []
        for r, info in enumerate(info_rows):
            info &= INFO_MASK
            parity = parities[r] ^ table_sum(info, self.row_tables)
            rows.append(info | parity << INFO_COLUMNS)
        self.previous = rows
        return rows


def random_info(rng):
    return [rng.getrandbits(INFO_COLUMNS) for _ in range(ROWS)]


def encode_stream(rng, count, code=bch.CODE):
    encoder = Encoder(code)
    return [encoder.encode(random_info(rng)) for _ in range(count)]
