#!/usr/bin/env python3
"""One stage of make signoff, kept or built by the content of its inputs.

A stage's key is a hash of its name, its command (with the repository's
root written as '.'), its extra key items (thread count), the tool versions,
the content of every input file, and the build token of each stage that it
follows. A stage is kept when its stamp holds the same key and its outputs
exist; otherwise its stamp is removed, its command runs, and a new stamp
with a new token is written only once the command has ended. The stages
after it then see a new token and are built again too. A stage that was
stopped midway has no stamp and is built again. File dates are never read.

    stage.py run NAME --after A B --inputs rtl/tile flow/tile --key threads=12 \
        --outputs build/... --clean build/... --log LOG --kind build -- CMD...
    stage.py tools           print the tool fingerprint that every key holds

Kinds: 'build' stamps only on success and prints BUILT or FAIL; 'check'
prints PASS or FAIL with --describe; 'signoff' takes the log's last line as
the verdict (PASS only on 'SIGNOFF PASS'); 'report' prints REPORT on
success. A check, sign-off run or report that ends with any exit code below
128 is stamped with its verdict, which a kept stage repeats; one killed by a
signal is not stamped.

Environment: STAGE_DIR (stamps, default build/stages under the root),
STAGE_INVOCATION (names this invocation in stamps), STAGE_DRY_RUN=1 (print
KEEP or STALE for each stage and run nothing; a stale stage makes the stages
after it stale), STAGE_SUMMARY (file that each stage's line is appended to).
"""

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time
import uuid

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

TOOL_COMMANDS = [
    ["openroad", "-version"],
    ["yosys", "-V"],
    ["klayout", "-v"],
    ["signoff", "--version"],
    ["verilator", "--version"],
    ["iverilog", "-V"],
    ["python3", "--version"],
]


def stage_dir():
    return os.environ.get("STAGE_DIR", os.path.join(ROOT, "build", "stages"))


def file_digest(path, digest):
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)


def tree_files(path):
    """Every file under path, sorted; a missing path is an error."""
    if os.path.isfile(path):
        return [path]
    if not os.path.isdir(path):
        raise SystemExit(f"stage: input {path} does not exist")
    found = []
    for base, dirs, files in os.walk(path):
        dirs[:] = sorted(d for d in dirs if d not in ("__pycache__", ".git"))
        found.extend(os.path.join(base, name) for name in sorted(files))
    return sorted(found)


def tools_fingerprint():
    """Tool versions, and a hash of the flow's Makefile, scripts and kit."""
    invocation = os.environ.get("STAGE_INVOCATION")
    cache = os.path.join(stage_dir(), f"tools-{invocation}.txt") if invocation else None
    if cache and os.path.exists(cache):
        with open(cache) as handle:
            return handle.read()
    lines = []
    for command in TOOL_COMMANDS:
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=60)
            text = (result.stdout + result.stderr).strip().splitlines()
            lines.append(f"{command[0]}: {text[0] if text else 'no output'}")
        except (OSError, subprocess.TimeoutExpired) as error:
            raise SystemExit(f"stage: tool {command[0]} can't report its version: {error}")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    digest = hashlib.sha256()
    for part in ("Makefile", "scripts", "util", os.path.join("platforms", "asap7")):
        for path in tree_files(os.path.join(flow_home, part)):
            digest.update(os.path.relpath(path, flow_home).encode() + b"\0")
            file_digest(path, digest)
    lines.append(f"flow {flow_home}: {digest.hexdigest()}")
    text = "\n".join(lines) + "\n"
    if cache:
        os.makedirs(os.path.dirname(cache), exist_ok=True)
        write_atomic(cache, text)
    return text


def write_atomic(path, text):
    temporary = f"{path}.{os.getpid()}.tmp"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)


def stamp_path(name):
    return os.path.join(stage_dir(), f"{name}.json")


def dry_path(name):
    return os.path.join(stage_dir(), "dry", f"{name}.json")


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except FileNotFoundError:
        return None


def relative(path):
    absolute = os.path.abspath(os.path.join(ROOT, path))
    return os.path.relpath(absolute, ROOT)


def stage_key(args, dry):
    digest = hashlib.sha256()
    command = " ".join(args.command).replace(ROOT, ".")
    digest.update(f"stage {args.name}\ncommand {command}\n".encode())
    for item in sorted(args.key):
        digest.update(f"key {item}\n".encode())
    digest.update(tools_fingerprint().encode())
    for name in args.inputs:
        for path in tree_files(os.path.join(ROOT, name)):
            digest.update(f"input {os.path.relpath(path, ROOT)}\n".encode())
            file_digest(path, digest)
    for name in args.after:
        stamp = (read_json(dry_path(name)) if dry else None) or read_json(stamp_path(name))
        if stamp is None:
            return None, f"stage {name}, which it follows, has not been built"
        digest.update(f"after {name} {stamp['token']}\n".encode())
    return digest.hexdigest(), None


def summary(line):
    print(line, flush=True)
    path = os.environ.get("STAGE_SUMMARY")
    if path:
        with open(path, "a") as handle:
            handle.write(line + "\n")


def clock(seconds):
    seconds = int(round(seconds))
    return f"{seconds // 3600}:{seconds // 60 % 60:02d}:{seconds % 60:02d}"


def verdict(args, code):
    """The stage's summary verdict from its exit code and log."""
    log = os.path.relpath(args.log, ROOT) if args.log else "its output"
    if args.kind == "signoff":
        last = ""
        if args.log and os.path.exists(args.log):
            lines = [l.strip() for l in open(args.log, errors="replace") if l.strip()]
            last = lines[-1] if lines else ""
        state = "PASS" if last.startswith("SIGNOFF PASS") else "FAIL"
        return f"{state} {args.name}: {last or 'no verdict in ' + log}"
    if code != 0:
        return f"FAIL {args.name} (exit {code}, {log})"
    if args.kind == "report":
        return f"REPORT {args.name}: {args.describe}"
    if args.kind == "check":
        return f"PASS {args.name}: {args.describe}"
    return f"BUILT {args.name}"


def run(args):
    dry = os.environ.get("STAGE_DRY_RUN") == "1"
    os.makedirs(stage_dir(), exist_ok=True)
    try:
        key, missing = stage_key(args, dry)
    except SystemExit as error:
        summary(f"FAIL {args.name}: {str(error).removeprefix('stage: ')}")
        return 1
    stamp = read_json(stamp_path(args.name))
    outputs = [os.path.join(ROOT, path) for path in args.outputs]
    absent = [relative(path) for path in outputs if not os.path.exists(path)]
    kept = key is not None and stamp is not None and stamp.get("key") == key and not absent
    if dry:
        os.makedirs(os.path.dirname(dry_path(args.name)), exist_ok=True)
        if kept:
            summary(f"KEEP {args.name} (built by {stamp['invocation']} at {stamp['commit']})")
            write_atomic(dry_path(args.name), json.dumps(stamp))
        else:
            stale = [name for name in args.after
                     if str((read_json(dry_path(name)) or {}).get("token", "")).startswith("stale-")]
            reason = missing or (f"follows stale {' '.join(stale)}" if stale else
                                 "no stamp" if stamp is None else
                                 f"outputs missing: {' '.join(absent)}" if stamp.get("key") == key else
                                 "inputs changed")
            summary(f"STALE {args.name}: {reason}")
            write_atomic(dry_path(args.name), json.dumps({"token": f"stale-{uuid.uuid4()}"}))
        return 0
    if kept:
        line = stamp.get("verdict", f"BUILT {args.name}")
        summary(f"{line} [kept: {clock(stamp['wall'])} in {stamp['invocation']} at {stamp['commit']}]")
        return 0 if not line.startswith("FAIL") else 1
    if key is None:
        summary(f"FAIL {args.name}: {missing}")
        return 1
    if os.path.exists(stamp_path(args.name)):
        os.remove(stamp_path(args.name))
    for path in args.clean:
        subprocess.run(["rm", "-rf", os.path.join(ROOT, path)], check=True)
    start = time.time()
    if args.log:
        os.makedirs(os.path.dirname(args.log), exist_ok=True)
        with open(args.log, "w") as log:
            code = subprocess.run(args.command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    else:
        code = subprocess.run(args.command, cwd=ROOT).returncode
    wall = time.time() - start
    if code < 0 or code >= 128:
        summary(f"FAIL {args.name} (stopped by signal, exit {code}) [{clock(wall)}]")
        return 1
    absent = [relative(path) for path in outputs if not os.path.exists(path)]
    if code == 0 and absent:
        code = 1
        line = f"FAIL {args.name}: outputs missing after the command: {' '.join(absent)}"
    else:
        line = verdict(args, code)
    if args.kind != "build" or code == 0:
        commit = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short=7", "HEAD"],
                                capture_output=True, text=True).stdout.strip() or "no commit"
        record = {"name": args.name, "key": key, "token": str(uuid.uuid4()), "wall": wall,
                  "invocation": os.environ.get("STAGE_INVOCATION", "a direct call"),
                  "commit": commit, "ended": time.strftime("%Y-%m-%d %H:%M:%S"),
                  "verdict": line}
        write_atomic(stamp_path(args.name), json.dumps(record, indent=1))
    summary(f"{line} [built: {clock(wall)}]")
    return 0 if line.startswith(("PASS", "BUILT", "REPORT")) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="action", required=True)
    sub.add_parser("tools")
    one = sub.add_parser("run")
    one.add_argument("name")
    one.add_argument("--after", nargs="*", default=[])
    one.add_argument("--inputs", nargs="*", default=[])
    one.add_argument("--key", nargs="*", default=[])
    one.add_argument("--outputs", nargs="*", default=[])
    one.add_argument("--clean", nargs="*", default=[])
    one.add_argument("--log")
    one.add_argument("--kind", choices=["build", "check", "signoff", "report"], default="build")
    one.add_argument("--describe", default="")
    argv = sys.argv[1:]
    command = argv[argv.index("--") + 1:] if "--" in argv else []
    args = parser.parse_args(argv[:argv.index("--")] if "--" in argv else argv)
    if args.action == "tools":
        sys.stdout.write(tools_fingerprint())
        return 0
    args.command = command
    if not args.command:
        parser.error("run: no command after --")
    if args.log:
        args.log = os.path.abspath(args.log)
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
