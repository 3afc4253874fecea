#!/usr/bin/env python3
"""Checksums of each flow stage's outputs, and their comparison.

  stage_checksums.py write BUILD TABLE   write the table for the build folder
  stage_checksums.py compare EXPECTED ACTUAL

BUILD is the flow's work folder (build/flow). The table lists, in flow order,
each stage's content stamp (the hash of its inputs and settings that the flow
keeps in build/flow/stamps) and its output files with the SHA-256 of their
content. Parts that name
the checkout or the time of the run are left out of the hash, and only those:
the source locations that synthesis writes into its netlist, the date line of
a SPEF, and the modification and access times in a GDS library's and
structures' headers. Global routing's database is hashed as the DEF that
OpenROAD writes from it: the database also keeps the detailed router's pin
access data in an order that its threads decide, which differs from build
to build while the design, the route guides and each pin's access points do
not (run record "Repeatability of the flow"). A file that an optional step writes only when it has work
(the ECO's extraction after each round of repair) reads "absent" when it is missing.

compare reads two tables and names, per stamp and file, whether they agree. It
names the first stage whose inputs differ and the first file in flow order
that differs, and exits with status 1 when
any file differs or is missing from either table, and with 2 when a table
cannot be read.
"""

import hashlib
import re
import struct
import subprocess
import sys
import tempfile
from pathlib import Path

# (stage, folder, file, normalization, required)
FILES = [
    ("synth", "results", "1_2_yosys.v", "verilog", True),
    ("synth", "results", "1_synth.odb", None, True),
    ("synth", "results", "1_synth.sdc", None, True),
    ("floorplan", "results", "2_1_floorplan.odb", None, True),
    ("floorplan", "results", "2_2_floorplan_macro.odb", None, True),
    ("floorplan", "results", "2_3_floorplan_tapcell.odb", None, True),
    ("floorplan", "results", "2_4_floorplan_pdn.odb", None, True),
    ("floorplan", "results", "2_floorplan.odb", None, True),
    ("place", "results", "3_1_place_gp_skip_io.odb", None, True),
    ("place", "results", "3_2_place_iop.odb", None, True),
    ("place", "results", "3_3_place_gp.odb", None, True),
    ("place", "work", "scan_chains.txt", None, True),
    ("place", "results", "3_4_place_resized.odb", None, True),
    ("place", "results", "3_5_place_dp.odb", None, True),
    ("place", "results", "3_place.odb", None, True),
    ("cts", "results", "4_1_cts.odb", None, True),
    ("cts", "results", "4_cts.sdc", None, True),
    ("grt", "results", "route.guide", None, True),
    ("grt", "results", "5_1_grt.odb", "def", True),
    ("route", "results", "5_2_route.odb", None, True),
    ("eco", "results", "5_eco_before.spef", "spef", True),
    ("eco", "results", "5_eco_round1.spef", "spef", False),
    ("eco", "results", "5_eco_round2.spef", "spef", False),
    ("eco", "results", "5_eco_round3.spef", "spef", False),
    ("eco", "reports", "5_eco.txt", None, True),
    ("eco", "results", "5_3_fillcell.odb", None, True),
    ("eco", "results", "5_route.odb", None, True),
    ("finish", "results", "6_1_fill.odb", None, True),
    ("finish", "results", "6_final.odb", None, True),
    ("finish", "results", "6_final.def", None, True),
    ("finish", "results", "6_final.v", None, True),
    ("finish", "results", "6_final.spef", "spef", True),
    ("finish", "results", "6_final.gds", "gds", True),
]

STAGES = ["synth", "floorplan", "place", "cts", "grt", "route", "eco", "finish"]

FOLDERS = {
    "results": "results/asap7/pwg/base",
    "reports": "reports/asap7/pwg/base",
    "work": ".",
}

SOURCE_LOCATION = re.compile(rb'\(\* src = "[^"]*" \*\)')


def digest_verilog(path):
    """Netlist without the source locations, which hold the checkout's path."""
    return hashlib.sha256(SOURCE_LOCATION.sub(b"", path.read_bytes())).hexdigest()


def digest_spef(path):
    """SPEF without its *DATE line."""
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for line in stream:
            if not line.startswith(b"*DATE "):
                digest.update(line)
    return digest.hexdigest()


def digest_gds(path):
    """GDS with the twelve date words of BGNLIB and BGNSTR set to zero."""
    data = bytearray(path.read_bytes())
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        if kind in (0x0102, 0x0502):  # BGNLIB, BGNSTR
            if length != 28:
                raise ValueError(f"{path}: date record of length {length} at byte {offset}")
            data[offset + 4:offset + 28] = bytes(24)
        offset += length
        if kind == 0x0400:  # ENDLIB; what follows is padding
            break
    return hashlib.sha256(bytes(data[:offset])).hexdigest()


def digest_def(path):
    """The DEF that OpenROAD writes from a database."""
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "write_def.tcl"
        written = Path(folder) / "database.def"
        script.write_text(f"read_db {{{path}}}\nwrite_def {{{written}}}\n")
        run = subprocess.run(["openroad", "-no_splash", "-threads", "1", "-exit", str(script)],
                             capture_output=True, text=True)
        if run.returncode != 0 or not written.is_file():
            raise RuntimeError(f"{path}: OpenROAD did not write its DEF (exit {run.returncode})")
        return digest_plain(written)


def digest_plain(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


DIGESTS = {None: digest_plain, "verilog": digest_verilog, "spef": digest_spef, "gds": digest_gds,
           "def": digest_def}


def write(build, table):
    build = Path(build)
    try:
        commit = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"],
                                capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        commit = "unknown"
    lines = ["# Stage output checksums of the pwg flow, written by flow/scripts/stage_checksums.py",
             f"# checkout at {commit} when written",
             "# stage file sha256"]
    missing = []
    for stage in STAGES:
        path = build / "stamps" / stage
        if path.is_file():
            lines.append(f"{stage} stamp {path.read_text().strip()}")
        else:
            missing.append(str(path))
            lines.append(f"{stage} stamp missing")
    for stage, folder, name, kind, required in FILES:
        path = build / FOLDERS[folder] / name
        if path.is_file():
            lines.append(f"{stage} {name} {DIGESTS[kind](path)}")
        elif required:
            missing.append(str(path))
            lines.append(f"{stage} {name} missing")
        else:
            lines.append(f"{stage} {name} absent")
    Path(table).write_text("\n".join(lines) + "\n")
    for path in missing:
        print(f"FAIL stage output missing: {path}")
    return 1 if missing else 0


def read(table):
    rows = {}
    order = []
    for number, line in enumerate(Path(table).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            raise ValueError(f"{table}:{number}: expected 'stage file checksum', read {line!r}")
        key = (fields[0], fields[1])
        if key in rows:
            raise ValueError(f"{table}:{number}: {fields[1]} listed twice")
        rows[key] = fields[2]
        order.append(key)
    return rows, order


def compare(expected_table, actual_table):
    try:
        expected, order = read(expected_table)
        actual, _ = read(actual_table)
    except (OSError, ValueError) as error:
        print(f"FAIL checksum tables not read: {error}")
        return 2
    known = [(stage, "stamp") for stage in STAGES] + [(stage, name) for stage, _, name, _, _ in FILES]
    for key in list(expected) + list(actual):
        if key not in known:
            print(f"FAIL {key[0]} {key[1]}: not a stage output of this flow")
            return 2
    first = None
    bad = 0
    for key in known:
        want = expected.get(key, "unlisted")
        have = actual.get(key, "unlisted")
        if want == have and want not in ("missing", "unlisted"):
            verdict = "same"
        else:
            verdict = "DIFFERS"
            bad += 1
            first = first or key
        print(f"{verdict:8} {key[0]:10} {key[1]:26} {want[:16]:16} {have[:16]}")
    inputs = next((key for key in known[:len(STAGES)]
                   if expected.get(key) != actual.get(key)), None)
    if inputs:
        print(f"NOTE the inputs differ from stage {inputs[0]} on, so its outputs may differ too")
    if bad:
        print(f"FAIL {bad} of {len(known)} stamps and stage outputs differ or are missing; "
              f"first in flow order: {first[0]} {first[1]}")
        return 1
    print(f"PASS all {len(known)} stamps and stage outputs agree")
    return 0


def main(argv):
    if len(argv) == 4 and argv[1] == "write":
        return write(argv[2], argv[3])
    if len(argv) == 4 and argv[1] == "compare":
        return compare(argv[2], argv[3])
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
