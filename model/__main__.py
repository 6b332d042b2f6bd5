# Model run on a case folder

import argparse
import pathlib
import sys
import time

from .engine import CaseError, expected_reports, read_actions, read_expect
from .trace import engine_lines


def run_case(case, trace_folder=None):
    started = time.perf_counter()
    actions = read_actions(case / "stream.hex")
    try:
        reports, engine = expected_reports(actions, log=lambda message: print(f"  {case.name}: {message}", flush=True))
    except CaseError as error:
        print(f"{case.name}: case error: {error}")
        return False
    seconds = time.perf_counter() - started
    expected = read_expect(case / "expect.hex")
    if expected and expected[-1] == 0:
        expected = expected[:-1]
    matched = reports == expected
    if trace_folder is not None:
        folder = trace_folder / case.name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "trace.txt").write_text("\n".join(engine_lines(engine)) + "\n")
        (folder / "reports.hex").write_text("".join(f"{word:08X}\n" for word in reports) + "00000000\n")
    verdict = "matches" if matched else "DIFFERS from"
    print(f"{case.name}: {len(actions)} actions, {len(reports)} report words, {seconds:.2f} s of model time, "
          f"{verdict} expect.hex", flush=True)
    if not matched:
        for index, (model_word, file_word) in enumerate(zip(reports, expected)):
            if model_word != file_word:
                print(f"  first difference at word {index}: model {model_word:08X}, file {file_word:08X}")
                break
        else:
            print(f"  lengths differ: model {len(reports)}, file {len(expected)}")
    return matched


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model")
    parser.add_argument("cases", nargs="+", type=pathlib.Path, help="case folders holding stream.hex and expect.hex")
    parser.add_argument("--trace", type=pathlib.Path, help="folder for each case's trace and report words")
    arguments = parser.parse_args()
    results = [run_case(case, arguments.trace) for case in arguments.cases]
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
