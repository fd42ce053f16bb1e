"""Design description of an ECO's patched copy, with every path prefixed by the
copy's folder, so that sign-off reads the copy from the project's root. The bench
runs from the project's root too, so each run is given the copy's cases.

usage: eco_design.py DESIGN_JSON PREFIX OUT_JSON"""
import json
import sys


def main():
    source, prefix, out = sys.argv[1:4]
    design = json.load(open(source))

    def moved(path):
        return prefix.rstrip("/") + "/" + path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench.get("inc", [])]
    bench["data"] = [moved(path) for path in bench.get("data", [])]
    bench["plusargs"] = [run + " +cases=" + moved("tests/cases") for run in bench["plusargs"]]
    # The specification stays the project's own, where both releases stand.
    if design.get("model"):
        design["model"] = moved(design["model"])
    flow = design.get("flow")
    if flow:
        flow["config"] = moved(flow["config"])
        flow["sdc"] = [moved(path) for path in flow["sdc"]]
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


main()
