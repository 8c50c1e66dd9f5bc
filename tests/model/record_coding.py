BATCH_BYTES_MAX = 1024
REST_LENGTHS = (4, 5, 6, 8)


def unsigned_length(value):
    length = 1
    while value >= 256 ** length:
        length += 1
    return length


def signed_length(value):
    length = 1
    while not -(1 << (8 * length - 1)) <= value < 1 << (8 * length - 1):
        length += 1
    return length


def encode(record, previous_key):
    key, count, total, low, high = record
    difference = key - previous_key
    assert difference >= 0
    key_length = unsigned_length(difference)
    body = difference.to_bytes(key_length, "little")
    count_length = rest_code = 0
    if count == 1:
        count_class = 0
        body += low.to_bytes(4, "little", signed=True)
    elif count == 2:
        count_class = 1
        body += low.to_bytes(4, "little", signed=True) + high.to_bytes(4, "little", signed=True)
    else:
        count_class = 3 if count > 3 else 2
        if count > 3:
            count_length = unsigned_length(count)
            body += count.to_bytes(count_length, "little")
        rest = total - low - high
        rest_length = next(n for n in REST_LENGTHS if n >= signed_length(rest))
        rest_code = REST_LENGTHS.index(rest_length)
        body += low.to_bytes(4, "little", signed=True) + high.to_bytes(4, "little", signed=True)
        body += rest.to_bytes(rest_length, "little", signed=True)
    header = (key_length - 1) | count_class << 2 | (count_length - 1 if count_length else 0) << 4 | rest_code << 6
    return bytes([header]) + body


def decode(data, offset, previous_key):
    header = data[offset]
    key_length = (header & 3) + 1
    count_class = (header >> 2) & 3
    count_length = ((header >> 4) & 3) + 1
    rest_code = header >> 6
    if count_class < 3 and header & 0x30:
        raise ValueError("count length without a count field")
    if count_class < 2 and header & 0xC0:
        raise ValueError("rest length without a rest field")
    position = offset + 1

    def take(length, signed=False):
        nonlocal position
        if position + length > len(data):
            raise ValueError("record runs past the batch")
        value = int.from_bytes(data[position:position + length], "little", signed=signed)
        position += length
        return value

    key = previous_key + take(key_length)
    count = take(count_length) if count_class == 3 else count_class + 1
    low = take(4, True)
    if count_class == 0:
        return (key, 1, low, low, low), position
    high = take(4, True)
    rest = take(REST_LENGTHS[rest_code], True) if count_class >= 2 else 0
    return (key, count, low + high + rest, low, high), position


def split(records):
    batches, current, previous = [], b"", 0
    for record in records:
        coded = encode(record, previous)
        if current and len(current) + len(coded) > BATCH_BYTES_MAX:
            batches.append(current)
            current, previous = b"", 0
            coded = encode(record, previous)
        current += coded
        previous = record[0]
    if current:
        batches.append(current)
    return batches
