#!/usr/bin/env python3
"""Test of scripts/stage.py on three small stages in a scratch folder.

Stages a, b (after a) and c (after b) each copy a file. The test checks that
a second call keeps all three; that a new date alone keeps them; that a new
content of a's input builds a, b and c again; that a stage killed midway
leaves no stamp and is built on the next call; that a dry run names a
changed stage and those after it STALE and runs nothing; and that a missing
input fails. With --bad, stage a is given no inputs, as a runner that never
read its inputs would behave, and the test must fail.

    stage_test.py --work DIR [--bad]
"""

import argparse
import os
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    env = dict(os.environ, STAGE_DIR=os.path.join(work, "stages"), STAGE_INVOCATION="stage-test")
    env.pop("STAGE_DRY_RUN", None)
    source = os.path.join(work, "a.in")
    with open(source, "w") as handle:
        handle.write("one\n")
    failures = []

    def stage(name, after, inputs, command, dry=False):
        run_env = dict(env, STAGE_DRY_RUN="1") if dry else env
        line = [sys.executable, os.path.join(HERE, "stage.py"), "run", name,
                "--after", *after, "--inputs", *inputs,
                "--outputs", os.path.join(work, f"{name}.out"), "--", "sh", "-c", command]
        result = subprocess.run(line, capture_output=True, text=True, env=run_env)
        return (result.stdout.strip().splitlines() or [""])[-1]

    def chain(dry=False):
        a_inputs = [] if args.bad else [source]
        return [stage("a", [], a_inputs, f"cp {source} {work}/a.out", dry),
                stage("b", ["a"], [], f"cp {work}/a.out {work}/b.out", dry),
                stage("c", ["b"], [], f"cp {work}/b.out {work}/c.out", dry)]

    def expect(what, lines, words):
        ok = all(line.startswith(word) for line, word in zip(lines, words))
        print(f"{'PASS' if ok else 'FAIL'} stage_test/{what}: {' | '.join(lines)}")
        if not ok:
            failures.append(what)

    expect("first_call_builds", chain(), ["BUILT", "BUILT", "BUILT"])
    expect("second_call_keeps", [l for l in chain()], ["BUILT a [kept", "BUILT b [kept", "BUILT c [kept"])
    later = time.time() + 3600
    os.utime(source, (later, later))
    expect("new_date_keeps", chain(), ["BUILT a [kept", "BUILT b [kept", "BUILT c [kept"])
    with open(source, "w") as handle:
        handle.write("two\n")
    expect("dry_run_names_stale", chain(dry=True), ["STALE a", "STALE b: follows stale a", "STALE c: follows stale b"])
    expect("dry_run_builds_nothing", chain(dry=True), ["STALE a", "STALE b", "STALE c"])
    expect("new_content_builds_all", chain(), ["BUILT a [built", "BUILT b [built", "BUILT c [built"])
    with open(os.path.join(work, "c.out")) as handle:
        expect("result_follows_content", [handle.read().strip()], ["two"])
    killed = stage("b", ["a"], [], "kill -9 $$")
    expect("killed_stage_fails", [killed], ["FAIL b (stopped by signal"])
    expect("killed_stage_left_no_stamp", [str(os.path.exists(os.path.join(work, "stages", "b.json")))], ["False"])
    expect("after_a_stop_builds_again", chain(), ["BUILT a [kept", "BUILT b [built", "BUILT c [built"])
    missing = stage("d", [], [os.path.join(work, "absent")], "true")
    expect("missing_input_fails", [missing], ["FAIL d: input"])
    print(f"stage_test: {'0 failed' if not failures else str(len(failures)) + ' failed: ' + ' '.join(failures)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
