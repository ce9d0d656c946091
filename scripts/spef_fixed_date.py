#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
import tempfile

# The epoch, in the writer's format so that it still reads as a date and is never taken for the day of a run
FIXED_DATE = b'*DATE "00:00:00 Thursday January 01, 1970"'

HEADER_KEYWORDS = (b"*SPEF", b"*DESIGN", b"*DATE", b"*VENDOR", b"*PROGRAM", b"*VERSION",
                   b"*DESIGN_FLOW", b"*DIVIDER", b"*DELIMITER", b"*BUS_DELIMITER",
                   b"*T_UNIT", b"*C_UNIT", b"*R_UNIT", b"*L_UNIT")


def fail(message):
    sys.exit("FAIL spef date: " + message)


parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("--out", help="file to write; the input is rewritten in place without it")
args = parser.parse_args()

try:
    source = open(args.spef, "rb")
except OSError as error:
    fail(str(error))

# HEADER
# The header runs from *SPEF to the first line that is not a header keyword.
# The rest of the file is copied as bytes, unread.
with source:
    header = []
    while True:
        position = source.tell()
        line = source.readline()
        keyword = line.split(None, 1)[0] if line.strip() else b""
        if keyword not in HEADER_KEYWORDS:
            source.seek(position)
            break
        header.append(line)
    if not header or not header[0].startswith(b'*SPEF "'):
        fail("%s is not a SPEF: it does not begin with a *SPEF line" % args.spef)

    dates = [index for index, line in enumerate(header) if line.split(None, 1)[0] == b"*DATE"]
    if len(dates) != 1:
        fail("%s has %d *DATE lines in its header, not one" % (args.spef, len(dates)))
    old_date = header[dates[0]]
    if not re.fullmatch(rb'\*DATE "[^"]*"\r?\n', old_date):
        fail("%s has an unparsed *DATE line: %r" % (args.spef, old_date))
    ending = b"\r\n" if old_date.endswith(b"\r\n") else b"\n"
    header[dates[0]] = FIXED_DATE + ending

    # WRITE
    target = os.path.abspath(args.out or args.spef)
    handle, temporary = tempfile.mkstemp(dir=os.path.dirname(target), prefix=".spef_date.")
    try:
        with os.fdopen(handle, "wb") as output:
            output.writelines(header)
            shutil.copyfileobj(source, output, 1 << 22)
        os.chmod(temporary, os.stat(args.spef).st_mode & 0o777)
        os.replace(temporary, target)
    except BaseException:
        os.unlink(temporary)
        raise

print("%s: %s -> %s" % (target, old_date.decode(errors="replace").strip(), FIXED_DATE.decode()))
