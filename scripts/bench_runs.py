"""Runs every bench run that design.json lists in a simulator and checks that each ends with BENCH PASS."""
import argparse
import json
import os
import shlex
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--simulator", required=True, help="command that takes FILES.f, then the run's plusargs")
    parser.add_argument("--out", default="build/bench_runs")
    args = parser.parse_args()

    design = json.load(open(args.design))
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    sources = ["+define+FUNCTIONAL"] + design["files"] + ["tb/models/sg13g2_slgcp_1.sv"]
    sources += [os.path.join(kit, "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
                os.path.join(kit, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    sources += design["bench"]["files"]
    os.makedirs(args.out, exist_ok=True)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources) + "\n")

    period = design["clocks"][0]["period_ns"]
    failed = []
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        log = os.path.join(args.out, name + ".log")
        command = shlex.split(args.simulator) + [file_list] + plusargs.split() + ["+period_ns=%g" % period]
        start = time.time()
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=300).returncode
        lines = [line.strip() for line in open(log) if line.strip()]
        passed = status == 0 and "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)
        print("%s  %s (%.1f s)" % ("PASS" if passed else "FAIL", name, time.time() - start))
        if not passed:
            failed.append(name)
            print("\n".join("      " + line for line in lines[-10:]))
    print("%d passed, %d failed" % (len(design["bench"]["plusargs"]) - len(failed), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
