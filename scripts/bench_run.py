"""Shared steps of the project's own simulation checks: chain reports, file lists and the simulator call."""

import os
import shlex
import subprocess


def read_chain_report(path):
    """Rows of the flow's chain report, by chain number, with the columns named in its header."""
    rows = {}
    with open(path) as text:
        header = None
        for line in text:
            words = line.rstrip("\n").split("\t")
            if not line.strip():
                continue
            if header is None:
                header = [word.strip().lower() for word in words]
                missing = {"chain", "length", "parity"} - set(header)
                if missing:
                    raise ValueError(f"{path}: no column {', '.join(sorted(missing))} in the header")
                continue
            row = dict(zip(header, (word.strip() for word in words)))
            rows[int(row["chain"])] = row
    return rows


def write_file_list(path, files, defines=()):
    """A file list of the sources, with the bench's defines ahead of them."""
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise FileNotFoundError(", ".join(missing))
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as out:
        out.write("\n".join([f"+define+{name}" for name in defines] + list(files)) + "\n")


def simulate(command, top, file_list, plusargs, log_path, threads, timeout_s):
    """Run the simulator command of the make variable; return its exit status and printed lines."""
    words = shlex.split(command) + [top, file_list] + list(plusargs)
    environment = dict(os.environ, SIM_THREADS=str(threads))
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=timeout_s).returncode
    except subprocess.TimeoutExpired:
        with open(log_path, "a") as log:
            log.write(f"\ntimed out after {timeout_s} s\n")
        status = "timeout"
    except OSError as error:
        with open(log_path, "a") as log:
            log.write(f"\ncannot start {words[0]}: {error}\n")
        status = "not started"
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    return status, lines
