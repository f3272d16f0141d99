#!/usr/bin/env python3
import argparse
import re
import sys

STREAM_BITS = 12
IDS = 1 << 16
SLICES = 8

ASSIGN = re.compile(r'^\s*assign\s+stream\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]\s*=\s*([^;]*);')
TERM = re.compile(r'^requester\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]$')
ZEROS = re.compile(r"^(\d+)'[bdh]0+$")
SLICE_SELECT = re.compile(r'^\s*assign\s+arriving\.slice\s*=\s*stream\s*\[\s*11\s*:\s*9\s*\]\s*;')
REQUESTER_SELECT = re.compile(r'^\s*assign\s+requester\s*=\s*pin_data_q\s*\[\s*31\s*:\s*16\s*\]\s*;')


class ParseError(Exception):
    pass


# a term's requester bits from its least significant bit up, None for a zero bit
def read_term(text):
    if text.startswith('{') and text.endswith('}'):
        bits = []
        for item in reversed(text[1:-1].split(',')):
            bits += read_term(item.strip())
        return bits
    zeros = ZEROS.match(text)
    if zeros:
        return [None] * int(zeros.group(1))
    term = TERM.match(text)
    if not term:
        raise ParseError(f'unread term "{text}"')
    high = int(term.group(1))
    low = int(term.group(2)) if term.group(2) is not None else high
    if low > high or high > 15:
        raise ParseError(f'requester[{high}:{low}] is out of range')
    return list(range(low, high + 1))


# rows[k]: the requester bits whose xor is stream bit k
def read_hash(path):
    rows = [None] * STREAM_BITS
    slice_select = False
    requester_select = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.split('//')[0]
            if SLICE_SELECT.match(line):
                slice_select = True
            if REQUESTER_SELECT.match(line):
                requester_select = True
            match = ASSIGN.match(line)
            if not match:
                if re.search(r'\bstream\s*\[', line) and re.search(r'\bassign\b', line) \
                        and not SLICE_SELECT.match(line) and 'arriving.' not in line:
                    raise ParseError(f'{path}:{number}: unread assignment: {line.strip()}')
                continue
            high = int(match.group(1))
            low = int(match.group(2)) if match.group(2) is not None else high
            width = high - low + 1
            if width < 1 or high >= STREAM_BITS:
                raise ParseError(f'{path}:{number}: stream[{high}:{low}] is out of range')
            terms = [[] for _ in range(width)]
            for text in match.group(3).split('^'):
                try:
                    term = read_term(text.strip())
                except ParseError as error:
                    raise ParseError(f'{path}:{number}: {error}')
                if len(term) != width:
                    raise ParseError(f'{path}:{number}: "{text.strip()}" is {len(term)} bits wide, stream[{high}:{low}] {width}')
                for offset in range(width):
                    if term[offset] is not None:
                        terms[offset].append(term[offset])
            for offset in range(width):
                bit = low + offset
                if rows[bit] is not None:
                    raise ParseError(f'{path}:{number}: stream bit {bit} is assigned twice')
                inputs = set()
                for requester_bit in terms[offset]:
                    inputs ^= {requester_bit}
                rows[bit] = inputs
    missing = [bit for bit in range(STREAM_BITS) if rows[bit] is None]
    if missing:
        raise ParseError(f'{path}: stream bits {missing} are never assigned')
    if not requester_select:
        raise ParseError(f'{path}: no "assign requester = pin_data_q[31:16];", so the requester ID is unknown')
    if not slice_select:
        raise ParseError(f'{path}: no "assign arriving.slice = stream[11:9];", so the slice bits are unknown')
    return rows


def stream_table(rows):
    masks = [sum(1 << bit for bit in row) for row in rows]
    table = []
    for requester in range(IDS):
        stream = 0
        for bit, mask in enumerate(masks):
            stream |= (bin(requester & mask).count('1') & 1) << bit
        table.append(stream)
    return table


def routing_id(bus, device, function):
    return (bus << 8) | (device << 3) | function


def reach(table):
    counts = [0] * (1 << STREAM_BITS)
    for stream in table:
        counts[stream] += 1
    missed = sum(1 for count in counts if count == 0)
    uneven = [stream for stream, count in enumerate(counts) if count != IDS >> STREAM_BITS]
    if not uneven:
        return True, 'every one of the 4096 streams is reached by exactly 16 IDs (rank 12)'
    return False, f'{4096 - missed} streams reached, {len(uneven)} not by exactly 16 IDs (stream 0x{uneven[0]:03x} by {counts[uneven[0]]})'


def consecutive_buses(slice_of):
    worst = None
    failing = 0
    for start in range(256 - 7):
        used = {slice_of(routing_id(bus, 0, 0)) for bus in range(start, start + 8)}
        if len(used) < SLICES:
            failing += 1
            if worst is None or len(used) < worst[1]:
                worst = (start, len(used))
    if worst is None:
        return True, 'device 0, function 0 on every 8 consecutive buses (start 0 to 248) use 8 slices'
    start, used = worst
    return False, f'{failing} of 249 windows of 8 buses use fewer than 8 slices; buses {start} to {start + 7} use {used}'


def functions_and_devices(slice_of):
    for bus in range(256):
        for device in range(32):
            used = {slice_of(routing_id(bus, device, function)) for function in range(8)}
            if len(used) < SLICES:
                return False, f'the 8 functions of bus {bus}, device {device} use {len(used)} slices'
        for function in range(8):
            used = {slice_of(routing_id(bus, device, function)) for device in range(8)}
            if len(used) < SLICES:
                return False, f'devices 0 to 7 of bus {bus}, function {function} use {len(used)} slices'
    return True, 'the 8 functions of every device, and devices 0 to 7 of every bus with any one function, use 8 slices'


def alternative_routing(slice_of):
    for bus in range(256):
        counts = [0] * SLICES
        for function in range(256):
            counts[slice_of((bus << 8) | function)] += 1
        if counts != [256 // SLICES] * SLICES:
            return False, f'the 256 functions of bus {bus} fall {counts} into slices 0 to 7'
    return True, 'the 256 functions of every bus give 32 to each slice'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--ingress', required=True)
    parser.add_argument('--name', default='stream_hash')
    arguments = parser.parse_args()

    try:
        rows = read_hash(arguments.ingress)
    except (OSError, ParseError) as error:
        print(f'{arguments.name}: FAIL, the hash could not be read: {error}')
        return 2

    for bit in reversed(range(STREAM_BITS)):
        inputs = ' ^ '.join(f'rid[{requester_bit}]' for requester_bit in sorted(rows[bit], reverse=True))
        print(f'stream[{bit}] = {inputs or "0"}')
    slice_inputs = sorted(set().union(*rows[9:12]), reverse=True)
    print('slice bits read requester bits ' + ' '.join(str(bit) for bit in slice_inputs))

    table = stream_table(rows)

    def slice_of(requester):
        return table[requester] >> 9

    results = [
        ('1', reach(table)),
        ('2', consecutive_buses(slice_of)),
        ('3', functions_and_devices(slice_of)),
        ('4', alternative_routing(slice_of)),
    ]
    broken = []
    for name, (passed, text) in results:
        print(f'property {name}: {"pass" if passed else "FAIL"}, {text}')
        if not passed:
            broken.append(name)
    if broken:
        plural = 'properties' if len(broken) > 1 else 'property'
        print(f'{arguments.name}: FAIL, {plural} {", ".join(broken)} broken')
        return 1
    print(f'{arguments.name}: PASS, properties 1 to 4 over all 65536 requester IDs')
    return 0


if __name__ == '__main__':
    sys.exit(main())
