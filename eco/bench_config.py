import argparse
import json
import tomllib
from pathlib import Path

ECO_RUNS = [
    "+test=workload",
    "+test=stalls +seed=1",
    "+test=one_band +case=extremes",
    "+test=ring",
    "+test=stop",
    "+test=core_reset",
    "+test=ring_reset",
    "+test=both_resets",
    "+test=overflow +then=repair_interlock",
    "+test=diagonal",
    "+test=diagonal_rule",
    "+test=stalls +seed=2 +case=diagonal_rule",
]
ECO_CONFIG = Path("signoff/knot_msr_eco.toml")
BASE_RUNS = ["+test=edges +case=diagonal", "+test=stalls +seed=2 +case=diagonal"]


def design(base, rtl, bench, runs):
    result = dict(base)
    result["files"] = [str(Path(rtl) / Path(name).name) for name in base["files"]]
    result["bench"] = dict(base["bench"], files=[str(Path(bench) / Path(name).name) for name in base["bench"]["files"]],
                           plusargs=runs)
    return result


def extra_runs():
    config = tomllib.loads(ECO_CONFIG.read_text())
    runs = [run for bench in config.get("extra_bench", []) for run in bench["plusargs"]]
    if not runs:
        raise SystemExit(f"{ECO_CONFIG} lists no extra bench runs")
    return runs


def write(work, name, design_text):
    (work / f"design_{name}.json").write_text(json.dumps(design_text, indent=2) + "\n")
    (work / f"bench_{name}.toml").write_text(
        f'include = ["signoff/knot_msr.limits.toml"]\nname = "knot_msr_{name}_bench"\n'
        f'design = "{work}/design_{name}.json"\n\n[[macro]]\nname = "fakeram_256x128"\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder that holds the patched rtl and tb")
    args = parser.parse_args()
    work = Path(args.work)
    base = json.loads(Path("design.json").read_text())

    # A bench holds at most twelve runs, so the ECO revision's runs are split in two. The sign-off
    # configuration takes design_eco.json and lists the rest as its extra bench.
    write(work, "eco", design(base, work / "rtl", work / "tb", ECO_RUNS))
    write(work, "eco_more", design(base, work / "rtl", work / "tb", extra_runs()))
    write(work, "base", design(base, "rtl", "tb", BASE_RUNS))


if __name__ == "__main__":
    main()
