#!/usr/bin/env python3
# ==============================================================================
# ci_run.py
# Runs the CI steps side by side on pinned cores
# ==============================================================================

import argparse
import os
import subprocess
import sys
import time


class Step:
    def __init__(self, name, threads, after, command, line):
        self.name = name
        self.threads = threads
        self.after = after
        self.command = command
        self.line = line
        self.process = None
        self.log = None
        self.start = None
        self.seconds = None
        self.result = None


def read_steps(path):
    steps = []
    text = ""
    for number, raw in enumerate(open(path), start=1):
        line = raw.rstrip("\n")
        if text:
            text += " " + line.strip()
        elif line.strip() and not line.lstrip().startswith("#"):
            text = line.strip()
            first = number
        else:
            continue
        if text.endswith("\\"):
            text = text[:-1].rstrip()
            continue
        fields = text.split(None, 3)
        text = ""
        if len(fields) != 4 or not fields[1].isdigit():
            sys.exit(f"{path}:{first}: expected NAME THREADS AFTER COMMAND")
        after = [] if fields[2] == "-" else fields[2].split(",")
        steps.append(Step(fields[0], int(fields[1]), after, fields[3], first))
    names = [step.name for step in steps]
    for step in steps:
        if names.count(step.name) > 1:
            sys.exit(f"{path}:{step.line}: step {step.name} given twice")
        for name in step.after:
            if name not in names[:names.index(step.name)]:
                sys.exit(f"{path}:{step.line}: {step.name} follows {name}, which is not an earlier step")
    if not steps:
        sys.exit(f"{path}: no steps")
    return steps


def child_environment(threads):
    environment = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES"):
        environment.pop(name, None)
    environment["VERIFY_THREADS"] = str(threads)
    environment["MUTANT_THREADS"] = str(threads)
    return environment


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--steps", required=True)
    parser.add_argument("--cores", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a step may take")
    parser.add_argument("--only", default="", help="comma list of steps, for a partial run")
    args = parser.parse_args()

    steps = read_steps(args.steps)
    if args.only:
        wanted = args.only.split(",")
        unknown = [name for name in wanted if name not in [step.name for step in steps]]
        if unknown:
            sys.exit(f"unknown steps: {' '.join(unknown)}")
        steps = [step for step in steps if step.name in wanted]
        for step in steps:
            step.after = [name for name in step.after if name in wanted]
    for step in steps:
        if step.threads < 1 or step.threads > args.cores:
            sys.exit(f"{args.steps}:{step.line}: {step.name} takes {step.threads} threads of {args.cores}")

    log_dir = os.path.join(args.out, "logs")
    os.makedirs(log_dir, exist_ok=True)
    by_name = {step.name: step for step in steps}
    begin = time.monotonic()
    free = args.cores
    running = []

    # Steps start in the table's order as their cores come free; a step
    # whose earlier step failed is not run and fails.
    while True:
        for step in steps:
            if step.result is not None or step.process is not None:
                continue
            before = [by_name[name] for name in step.after]
            if any(other.result == "FAILED" for other in before):
                failed = [other.name for other in before if other.result == "FAILED"]
                step.result = "FAILED"
                step.seconds = 0
                step.start = time.monotonic() - begin
                with open(os.path.join(log_dir, step.name + ".log"), "w") as log:
                    log.write(f"not run: {', '.join(failed)} failed\n")
                print(f"==== {step.name} FAILED, not run: {', '.join(failed)} failed", flush=True)
                continue
            if any(other.result is None for other in before) or step.threads > free:
                continue
            step.log = open(os.path.join(log_dir, step.name + ".log"), "w")
            step.log.write(f"==== {step.name} on {step.threads} threads: {step.command}\n")
            step.log.flush()
            step.start = time.monotonic() - begin
            step.process = subprocess.Popen(["bash", "-c", step.command], stdout=step.log,
                                            stderr=subprocess.STDOUT, env=child_environment(step.threads),
                                            start_new_session=True)
            free -= step.threads
            running.append(step)
            print(f"==== {step.name} started at {step.start:.0f} s on {step.threads} threads: {step.command}",
                  flush=True)
        if not running:
            break
        time.sleep(1)
        for step in list(running):
            status = step.process.poll()
            elapsed = time.monotonic() - begin - step.start
            if status is None and elapsed > args.timeout:
                os.killpg(step.process.pid, 9)
                step.process.wait()
                step.log.write(f"\n==== {step.name} stopped after {args.timeout} s\n")
                status = -1
            if status is None:
                continue
            step.seconds = elapsed
            step.result = "passed" if status == 0 else "FAILED"
            step.log.close()
            free += step.threads
            running.remove(step)
            print(f"==== {step.name} {step.result} in {step.seconds:.0f} s", flush=True)
        if all(step.result is not None for step in steps) and not running:
            break

    # Summary in the table's order
    total = time.monotonic() - begin
    with open(os.path.join(args.out, "times.tsv"), "w") as table:
        table.write("step\tthreads\tstart_s\tseconds\tresult\n")
        for step in steps:
            table.write(f"{step.name}\t{step.threads}\t{step.start:.0f}\t{step.seconds:.0f}\t{step.result}\n")
    for step in steps:
        if step.result != "passed":
            print(f"==== {step.name}: last lines of {os.path.join(log_dir, step.name + '.log')}")
            with open(os.path.join(log_dir, step.name + ".log")) as log:
                for line in log.readlines()[-30:]:
                    print("    " + line.rstrip())
    print(f"{'step':<22} {'threads':>7} {'start s':>8} {'seconds':>8}  result")
    for step in steps:
        print(f"{step.name:<22} {step.threads:>7} {step.start:>8.0f} {step.seconds:>8.0f}  {step.result}")
    # Longest chain of steps that must follow one another, by their times
    chain = {}
    for step in steps:
        before = max((chain[name] for name in step.after), key=lambda item: item[0], default=(0, []))
        chain[step.name] = (before[0] + step.seconds, before[1] + [step.name])
    seconds, names = max(chain.values(), key=lambda item: item[0])
    print(f"longest chain: {' > '.join(names)}, {seconds:.0f} s")
    print(f"CI took {total:.0f} s on {args.cores} cores")
    passed = sum(1 for step in steps if step.result == "passed")
    failed = len(steps) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
