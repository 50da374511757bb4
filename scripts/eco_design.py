#!/usr/bin/env python3
"""Design description of the patched copy, with paths from the project's root"""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="the patched copy of the project")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    copy = os.path.normpath(arguments.copy)
    with open(os.path.join(copy, "design.json")) as handle:
        design = json.load(handle)

    # Point every file at the copy
    def moved(path):
        return os.path.join(copy, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench.get("inc", [])]
    bench["data"] = [moved(path) for path in bench.get("data", [])]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    design["flow"]["config"] = moved(design["flow"]["config"])
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

    # The bench reads its vectors from the copy
    cases = "+cases=" + moved("tests/cases")
    bench["plusargs"] = [run + " " + cases for run in bench["plusargs"]]

    # Write beside the target and rename, so that a sign-off run that reads the file
    # while another make writes it again sees one whole version
    partial = arguments.out + ".partial.%d" % os.getpid()
    with open(partial, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(partial, arguments.out)
    print("eco_design: wrote %s with %d files from %s" % (arguments.out, len(design["files"]), copy))
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
