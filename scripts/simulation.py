"""Simulator runs"""

import os
import shlex
import subprocess
import sys
import threading
import time


def write_file_list(path, files):
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        sys.exit(f"simulation: missing {', '.join(missing)}")
    with open(path, "w") as handle:
        handle.write("\n".join(files) + "\n")


# Run the simulator, echo its own progress lines and return the exit code and
# the output. A time-out or a simulator that does not start counts as a failure.
def run(simulator, arguments, log_path, timeout, tag):
    command = shlex.split(simulator) + arguments
    print(f"{tag}: running {' '.join(command)}", flush=True)
    start = time.monotonic()
    lines = []
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        print(f"{tag}: FAIL, the simulator did not start ({error})", flush=True)
        return 1, lines
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(tag) or "ERROR" in line or "error:" in line:
                print(line, end="", flush=True)
    code = process.wait()
    timer.cancel()
    elapsed = time.monotonic() - start
    if elapsed >= timeout:
        print(f"{tag}: FAIL, no result after {timeout} s", flush=True)
        return 1, lines
    print(f"{tag}: simulator exited with {code} after {elapsed:.0f} s, log in {log_path}", flush=True)
    return code, lines
