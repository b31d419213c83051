#!/usr/bin/env python3
"""Mutants of the output ceiling's path, each caught by a bench run or listed with its reason"""

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
import time
import tomllib


class CheckError(Exception):
    pass


def read_design(path, rtl):
    with open(path) as handle:
        design = json.load(handle)
    bench = design.get("bench") or {}
    plusargs = bench.get("plusargs") or []
    if not plusargs:
        raise CheckError(f"{path}: the bench has no runs")
    clocks = design.get("clocks") or []
    if not clocks or clocks[0].get("period_ns") is None:
        raise CheckError(f"{path}: the first clock has no period_ns")

    # RTL files inside the patched folder are taken from each mutant's copy
    rtl_prefix = os.path.normpath(rtl) + os.sep
    sources = []
    for name in design.get("files") or []:
        normal = os.path.normpath(name)
        if normal.startswith(rtl_prefix):
            sources.append(("rtl", normal[len(rtl_prefix):]))
        else:
            sources.append(("project", name))
    if not any(kind == "rtl" for kind, _ in sources):
        raise CheckError(f"{path}: no design file lies in {rtl}")
    for name in bench.get("files") or []:
        sources.append(("project", name))
    for kind, name in sources:
        where = os.path.join(rtl, name) if kind == "rtl" else name
        if not os.path.isfile(where):
            raise CheckError(f"missing source {where}")
    period = f"+period_ns={clocks[0]['period_ns']:g}"
    return sources, plusargs, period


def read_mutants(path, rtl):
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    mutants = table.get("mutant") or []
    if not mutants:
        raise CheckError(f"{path}: no [[mutant]] entries")
    names = set()
    for mutant in mutants:
        for key in ("name", "file", "from", "change"):
            if not isinstance(mutant.get(key), str) or not mutant[key]:
                raise CheckError(f"{path}: a mutant lacks {key}: {mutant}")
        if not isinstance(mutant.get("to"), str):
            raise CheckError(f"{path}: mutant {mutant['name']} lacks its replacement (to)")
        if mutant["name"] in names:
            raise CheckError(f"{path}: mutant {mutant['name']} is listed twice")
        names.add(mutant["name"])
        source = os.path.join(rtl, mutant["file"])
        if not os.path.isfile(source):
            raise CheckError(f"mutant {mutant['name']}: no file {source}")
        with open(source) as handle:
            text = handle.read()
        count = text.count(mutant["from"])
        if count != 1:
            raise CheckError(f"mutant {mutant['name']}: its text occurs {count} times in {source}, not once")
        if mutant["from"] == mutant["to"]:
            raise CheckError(f"mutant {mutant['name']} changes nothing in the text")
    return mutants


def read_survivors(path, mutants):
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    known = {mutant["name"] for mutant in mutants}
    survivors = {}
    for entry in table.get("survivor") or []:
        name = entry.get("name")
        reason = entry.get("reason")
        if not name or not reason:
            raise CheckError(f"{path}: a survivor lacks its name or reason: {entry}")
        if name not in known:
            raise CheckError(f"{path}: survivor {name} is no mutant of the list")
        survivors[name] = reason
    return survivors


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def run_bench(folder, plusargs, period, timeout):
    name = run_name(plusargs)
    log = os.path.join(folder, f"run.{name}.log")
    command = [os.path.join(folder, "obj", "bench")] + plusargs.split() + [period]
    started = time.monotonic()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return name, "hang", time.monotonic() - started
    with open(log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if status != 0:
        return name, f"exit {status}", time.monotonic() - started
    if any(line.startswith("BENCH FAIL") for line in verdicts) or not verdicts or verdicts[-1] != "BENCH PASS":
        return name, "fail", time.monotonic() - started
    if any("%Error" in line for line in lines):
        return name, "error", time.monotonic() - started
    return name, "pass", time.monotonic() - started


def build_bench(folder, rtl_source, mutant, template, sources, timeout):
    if os.path.exists(folder):
        shutil.rmtree(folder)
    rtl = os.path.join(folder, "rtl")
    shutil.copytree(rtl_source, rtl)
    if mutant is not None:
        target = os.path.join(rtl, mutant["file"])
        with open(target) as handle:
            text = handle.read()
        with open(target, "w") as handle:
            handle.write(text.replace(mutant["from"], mutant["to"], 1))
    files = " ".join(os.path.join(rtl, name) if kind == "rtl" else name for kind, name in sources)
    command = template.replace("{folder}", os.path.join(folder, "obj")).replace("{sources}", files)
    with open(os.path.join(folder, "build.log"), "w") as output:
        output.write(command + "\n")
        output.flush()
        try:
            status = subprocess.run(command, shell=True, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return False
    return status == 0 and os.path.isfile(os.path.join(folder, "obj", "bench"))


def check_mutant(mutant, arguments, sources, plusargs, period, run_timeout):
    folder = os.path.join(arguments.out, mutant["name"])
    if not build_bench(folder, arguments.rtl, mutant, arguments.build, sources, arguments.build_timeout):
        return mutant["name"], "build failed", None
    for entry in plusargs:
        name, verdict, _ = run_bench(folder, entry, period, run_timeout)
        if verdict != "pass":
            return mutant["name"], "caught", f"{name} ({verdict})"
    return mutant["name"], "survived", None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="design JSON with the bench section")
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL")
    parser.add_argument("--mutants", required=True, help="TOML list of mutations")
    parser.add_argument("--survivors", required=True, help="TOML list of survivors with their reasons")
    parser.add_argument("--build", required=True,
                        help="bench build command, with {folder} for its output and {sources} for the files")
    parser.add_argument("--out", required=True, help="build folder of the check")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=900)
    arguments = parser.parse_args()

    try:
        sources, plusargs, period = read_design(arguments.design, arguments.rtl)
        mutants = read_mutants(arguments.mutants, arguments.rtl)
        survivors = read_survivors(arguments.survivors, mutants)
        if "{folder}" not in arguments.build or "{sources}" not in arguments.build:
            raise CheckError("the build command lacks {folder} or {sources}")
    except (CheckError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"ceiling mutants: ERROR, {error}")
        return 2

    os.makedirs(arguments.out, exist_ok=True)

    # the bench without a mutant, every run in parallel
    original = os.path.join(arguments.out, "original")
    if not build_bench(original, arguments.rtl, None, arguments.build, sources, arguments.build_timeout):
        print(f"ceiling mutants: ERROR, the bench does not build without a mutant, see {original}/build.log")
        return 2
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda entry: run_bench(original, entry, period, 600), plusargs))
    slowest = 0.0
    for name, verdict, seconds in results:
        print(f"original  {name:<64} {verdict:<5} {seconds:6.2f} s")
        slowest = max(slowest, seconds)
    if any(verdict != "pass" for _, verdict, _ in results):
        print("ceiling mutants: FAIL, the bench fails without a mutant")
        return 1

    # A run that takes far longer than the slowest original run hangs.
    run_timeout = max(60.0, 10.0 * slowest)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(check_mutant, mutant, arguments, sources, plusargs, period, run_timeout)
                   for mutant in mutants]
        outcomes = {}
        for future in concurrent.futures.as_completed(futures):
            name, verdict, run = future.result()
            outcomes[name] = (verdict, run)

    rows = []
    problems = []
    for mutant in mutants:
        name = mutant["name"]
        verdict, run = outcomes[name]
        if verdict == "caught":
            result = f"caught by {run}"
            if name in survivors:
                problems.append(f"{name} is listed as a survivor but is caught")
                result += ", listed as a survivor"
        elif verdict == "survived" and name in survivors:
            result = "survived, listed: " + survivors[name]
        elif verdict == "survived":
            result = "survived, not listed"
            problems.append(f"{name} survived and is not listed")
        else:
            result = verdict
            problems.append(f"{name}: {verdict}, see {arguments.out}/{name}/build.log")
        rows.append((name, f"{mutant['file']}: {mutant['change']}", result))

    width = [max(len(row[column]) for row in rows + [("Mutant", "Change", "Result")]) for column in range(2)]
    lines = [f"{'Mutant':<{width[0]}}  {'Change':<{width[1]}}  Result"]
    lines += [f"{name:<{width[0]}}  {change:<{width[1]}}  {result}" for name, change, result in rows]
    caught = sum(1 for mutant in mutants if outcomes[mutant["name"]][0] == "caught")
    listed = sum(1 for mutant in mutants if outcomes[mutant["name"]][0] == "survived" and mutant["name"] in survivors)
    verdict = "FAIL" if problems else "PASS"
    summary = f"ceiling mutants: {verdict}, {caught} of {len(mutants)} caught, {listed} listed survivors"
    lines += [""] + problems + [summary]
    with open(os.path.join(arguments.out, "mutants.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
