TILE_BYTES = 16
TILES = 8
PASS_BYTES = TILES * TILE_BYTES
WINDOW_BYTES = 4096
CHUNK_BYTES = 32
MIN_LEN_RESET = 3

LENGTH_SHIFT = 0
DISTANCE_SHIFT = 6
OFFSET_SHIFT = 19
BLOCK_SHIFT = 24
END_BIT = 1 << 27
MARKER_BIT = 1 << 28


class PassConfig:
    def __init__(self, min_len=MIN_LEN_RESET, enable=True):
        self.min_len = min_len
        self.enable = enable

    def __repr__(self):
        return "PassConfig(min_len=%d, enable=%d)" % (self.min_len, self.enable)


class Record:
    def __init__(self, length=0, distance=0, offset=0, block=0, end=False, marker=False,
                 stream=0, pass_index=0):
        self.length = length
        self.distance = distance
        self.offset = offset
        self.block = block
        self.end = end
        self.marker = marker
        self.stream = stream
        self.pass_index = pass_index

    @property
    def word(self):
        value = (self.length << LENGTH_SHIFT) | (self.distance << DISTANCE_SHIFT)
        value |= (self.offset << OFFSET_SHIFT) | (self.block << BLOCK_SHIFT)
        if self.end:
            value |= END_BIT
        if self.marker:
            value |= MARKER_BIT
        return value

    @property
    def last(self):
        return self.end

    def __repr__(self):
        return ("Record(len=%d, dist=%d, off=%d, blk=%d, end=%d, marker=%d)"
                % (self.length, self.distance, self.offset, self.block, self.end, self.marker))


def decode(word):
    return Record(length=word & 0x3F, distance=(word >> DISTANCE_SHIFT) & 0x1FFF,
                  offset=(word >> OFFSET_SHIFT) & 0x1F, block=(word >> BLOCK_SHIFT) & 0x7,
                  end=bool(word & END_BIT), marker=bool(word & MARKER_BIT))


class Beat:
    def __init__(self, data, keep=0xFF, last=False):
        self.data = bytes(data)
        self.keep = keep
        self.last = last

    def valid_bytes(self):
        if not self.last:
            return self.data[:8]
        count = 0
        while count < 8 and (self.keep >> count) & 1:
            count += 1
        return self.data[:count]


def beats_from_bytes(data, last_keep=None, empty_last=False):
    """Split a stream into beats. last_keep gives the raw tkeep of the last beat."""
    beats = []
    position = 0
    while len(data) - position > 8 or (len(data) - position == 8 and empty_last):
        beats.append(Beat(data[position:position + 8]))
        position += 8
    if empty_last:
        if position != len(data):
            raise ValueError("empty last beat needs a multiple of eight bytes")
        beats.append(Beat(bytes(8), keep=0 if last_keep is None else last_keep, last=True))
        return beats
    tail = data[position:]
    count = len(tail)
    keep = (1 << count) - 1 if last_keep is None else last_keep
    beats.append(Beat(tail + bytes(8 - count), keep=keep, last=True))
    return beats


def stream_bytes(beats):
    data = bytearray()
    for beat in beats:
        data += beat.valid_bytes()
    return bytes(data)


def split_streams(beats):
    streams = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat.last:
            streams.append(current)
            current = []
    if current:
        raise ValueError("trailing beats without in_tlast")
    return streams


def window_masks(data, pass_index):
    """Bit w of masks[v] is set where window column w holds byte v and is valid."""
    masks = [0] * 256
    first = pass_index * PASS_BYTES - WINDOW_BYTES
    for w in range(WINDOW_BYTES):
        position = first + w
        if position >= 0:
            masks[data[position]] |= 1 << w
    return masks


def block_best(rows, masks, block, tile_bytes=TILE_BYTES):
    """Longest match of one block as (length, distance, offset), or None."""
    valid_rows = len(rows)
    start = tile_bytes * block
    stop = min(tile_bytes * (block + 2), TILES * tile_bytes, valid_rows)
    row_masks = [masks[rows[r]] for r in range(start, stop)]
    best = None
    for row in range(start, min(start + tile_bytes, valid_rows)):
        columns = row_masks[row - start]
        if not columns:
            continue
        length = 1
        while row + length < stop:
            narrowed = columns & (row_masks[row + length - start] >> length)
            if not narrowed:
                break
            columns = narrowed
            length += 1
        column = columns.bit_length() - 1
        distance = WINDOW_BYTES + row - column
        key = (length, -distance, -(row - start))
        if best is None or key > best[0]:
            best = (key, (length, distance, row - start))
    return None if best is None else best[1]


def pass_records(data, pass_index, config, tile_bytes=TILE_BYTES):
    """Records of one pass of a stream, end bits not yet applied."""
    rows = data[pass_index * PASS_BYTES:(pass_index + 1) * PASS_BYTES]
    masks = window_masks(data, pass_index)
    records = []
    blocks = (len(rows) + tile_bytes - 1) // tile_bytes
    for block in range(blocks):
        found = block_best(rows, masks, block, tile_bytes)
        record = Record(block=block, pass_index=pass_index)
        if found is not None and config.enable and found[0] >= config.min_len:
            record.length, record.distance, record.offset = found
        records.append(record)
    return records


def stream_records(beats, configs, stream=0):
    """Records of one stream. configs is a PassConfig or a list with one per pass."""
    if not beats or not beats[-1].last:
        raise ValueError("a stream ends with in_tlast")
    data = stream_bytes(beats)
    passes = (len(data) + PASS_BYTES - 1) // PASS_BYTES
    if isinstance(configs, PassConfig):
        configs = [configs] * passes
    records = []
    for pass_index in range(passes):
        for record in pass_records(data, pass_index, configs[pass_index]):
            record.stream = stream
            records.append(record)
    empty_last = len(beats[-1].valid_bytes()) == 0
    if empty_last and len(data) % PASS_BYTES == 0:
        records.append(Record(end=True, marker=True, stream=stream, pass_index=passes))
    else:
        records[-1].end = True
    return records


def pass_count(beats):
    return (len(stream_bytes(beats)) + PASS_BYTES - 1) // PASS_BYTES
