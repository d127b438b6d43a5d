#!/usr/bin/env python3
"""SHA-1 of GDS streams with the time stamps taken out.

The stream writer stamps BGNLIB and BGNSTR records with the time of writing, so two GDS files of one
layout differ byte for byte. This zeroes those records' twelve date fields and hashes the rest, so that
equal hashes mean equal layouts. Usage: gds_sha1.py FILE.gds [FILE.gds ...]; prints the hash, the number
of records zeroed and the path. A stream that ends in the middle of a record exits 1.
"""
import hashlib
import struct
import sys

TIMED = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def gds_sha1(path):
    data = bytearray(open(path, 'rb').read())
    at = zeroed = 0
    while at < len(data):
        if at + 4 > len(data):
            raise ValueError(f'{path}: stream ends inside a record header at byte {at}')
        length, record = struct.unpack('>HH', data[at:at + 4])
        if length < 4 or at + length > len(data):
            raise ValueError(f'{path}: record of {length} bytes at byte {at} runs past the stream')
        if record in TIMED:
            data[at + 4:at + length] = bytes(length - 4)
            zeroed += 1
        at += length
        if record == 0x0400:  # ENDLIB: the rest is padding
            break
    return hashlib.sha1(data).hexdigest(), zeroed


def main(paths):
    status = 0
    for path in paths:
        try:
            digest, zeroed = gds_sha1(path)
        except (OSError, ValueError) as error:
            print(f'gds_sha1: {error}', file=sys.stderr)
            status = 1
            continue
        print(digest, zeroed, path)
    return status


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
