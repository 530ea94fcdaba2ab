import argparse
import pathlib
import subprocess

# ready and stall percentages with the seed for each pass over the cases
PROFILES = [(100, 0, 1), (60, 30, 2), (25, 70, 3)]

# Cycles to the halt by multiplier width, with every word ready and no stall: one
# instruction a cycle, one bubble for each taken branch, a second cycle for each
# multiply at width 16, and five cycles to fill and drain the pipeline.
CYCLE_LIMITS = {
    "stream": {32: 70, 16: 70},
    "multiply_stream": {32: 38, 16: 70},
}

# cycles at which a reset restarts a case, all before its first store, push or pop
RESETS = {"divide": 25, "upper_jump": 4, "halt_shadow": 6, "random_1": 40, "random_2": 41}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=pathlib.Path, required=True)
    parser.add_argument("binaries", type=pathlib.Path, nargs="+")
    arguments = parser.parse_args()

    names = (arguments.cases / "list.txt").read_text().split()
    if not names:
        raise SystemExit("no cases listed")
    passed = 0
    failed = []
    for binary in arguments.binaries:
        width = 16 if "16" in binary.name or "16" in binary.parent.name else 32
        for name in names:
            runs = [(ready, stall, seed, None) for ready, stall, seed in PROFILES]
            if name in RESETS:
                runs.append((60, 30, 4, RESETS[name]))
            for ready, stall, seed, reset_at in runs:
                command = ["vvp", "-n", str(binary)] if binary.suffix == ".vvp" else [str(binary)]
                command += [f"+case={arguments.cases / name}", f"+ready={ready}", f"+stall={stall}",
                           f"+seed={seed}"]
                label = f"{binary.stem if binary.suffix else binary.parent.name} {name} ready={ready} stall={stall}"
                if (ready, stall) == (100, 0) and name in CYCLE_LIMITS:
                    command.append(f"+cycle_limit={CYCLE_LIMITS[name][width]}")
                if reset_at is not None:
                    command.append(f"+reset_at={reset_at}")
                    label += f" reset_at={reset_at}"
                result = subprocess.run(command, capture_output=True, text=True, timeout=600)
                if result.returncode == 0 and any(line.startswith("PASS") for line in result.stdout.splitlines()):
                    passed += 1
                else:
                    failed.append(label)
                    print(f"FAIL {label}")
                    print("\n".join(result.stdout.splitlines()[:20]))
    print(f"{passed} passed, {len(failed)} failed")
    if failed or passed == 0:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
