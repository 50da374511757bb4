"""Servo lane database reader for the own checks."""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETUP = os.path.join(ROOT, "flow", "sdm_lane", "setup.tcl")


class CheckError(Exception):
    pass


def open_block(path):
    try:
        import odb
    except ImportError:
        raise CheckError("odb is not importable, run the check under openroad -python")
    if not os.path.isfile(path):
        raise CheckError(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None or not block.getInsts():
        raise CheckError(f"{path} holds no placed block")
    return block


def flow_setting(name):
    from openroad import Design, Tech
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    # Keep the Tech object alive while the Design uses it
    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"source {{{SETUP}}}")
    return design.evalTclString(f"set {name}")


def run(check):
    # Turn a failure to read into a failed check
    try:
        code = check()
    except CheckError as error:
        print(f"FAIL read: {error}", flush=True)
        code = 1
    sys.stdout.flush()
    sys.exit(code)
