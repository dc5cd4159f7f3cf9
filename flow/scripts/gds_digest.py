#!/usr/bin/env python3
"""gds_digest.py GDS [GDS ...]: an MD5 digest of each GDS stream without its date stamps.

A stream writer puts the time of writing into every BGNLIB and BGNSTR record, so two GDS files of the same
layout, written at different times, differ byte for byte. This digest reads every record and hashes each one
whole, except that it takes only the header of those two record types. Equal digests mean equal streams but
for their dates. It prints the digest, the number of records and the number of date records read. A stream
that does not parse (a record shorter than its header, one that runs past the end of the file, or no ENDLIB
record at the end) stops it with an error and a status of 1.
"""
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def digest(path):
    with open(path, 'rb') as source:
        data = source.read()
    md5 = hashlib.md5()
    records = dates = 0
    offset = 0
    last = None
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f'{path}: record header cut off at byte {offset}')
        length, kind = struct.unpack('>HH', data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f'{path}: record of length {length} at byte {offset} does not fit the file')
        if kind in (BGNLIB, BGNSTR):
            md5.update(data[offset:offset + 4])
            dates += 1
        else:
            md5.update(data[offset:offset + length])
        records += 1
        last = kind
        offset += length
        if kind == ENDLIB:
            break
    if last != ENDLIB:
        raise ValueError(f'{path}: no ENDLIB record at the end')
    # Anything after ENDLIB may only be the zero padding of a tape block.
    if data[offset:].strip(b'\0'):
        raise ValueError(f'{path}: data after ENDLIB at byte {offset}')
    return md5.hexdigest(), records, dates


def main(paths):
    if not paths:
        print(__doc__.strip().splitlines()[0], file=sys.stderr)
        return 2
    status = 0
    for path in paths:
        try:
            value, records, dates = digest(path)
        except (OSError, ValueError) as error:
            print(f'gds_digest: {error}', file=sys.stderr)
            status = 1
            continue
        print(f'{value}  {records} records  {dates} date records  {path}')
    return status


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
