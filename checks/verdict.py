# Verdicts and exit status of the project checks

import os
import signal
import subprocess
import time


class CheckFailed(Exception):
    """The measured figures miss a limit (exit 1)."""


class CannotJudge(Exception):
    """The check reached no verdict (exit 2)."""


class FaultNotPlaced(CannotJudge):
    """A fault run whose edit did not take effect."""


def need(path):
    if not os.path.isfile(path):
        raise CannotJudge(f"missing file {path}")
    return path


def placed(count, expected, what):
    """Stops a fault run unless its edit matched exactly the expected number of times."""
    if count != expected:
        raise FaultNotPlaced(f"the fault could not be placed: {what} ({count} found, {expected} expected)")


def header(log, inputs):
    """Names every input on the first line of the log, and on the terminal."""
    line = "inputs: " + ", ".join(f"{label} {path}" for label, path in inputs)
    log.write(line + "\n")
    log.flush()
    print(line, flush=True)


def run_step(name, command, log, timeout, cwd=None, check=True):
    """Runs one tool with its output in the log and returns that output and the seconds taken."""
    log.write(f"\n== {name}: {' '.join(command)}\n")
    log.flush()
    started = time.time()
    try:
        process = subprocess.Popen(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
    except OSError as error:
        raise CannotJudge(f"{name} could not start: {error}")

    # A tool that overruns is stopped with everything it started, such as the C++ compilers of a build
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        log.write(output)
        raise CannotJudge(f"{name} timed out after {timeout} s")
    seconds = time.time() - started
    log.write(output)
    log.write(f"== {name}: exit {process.returncode}, {seconds:.1f} s\n")
    if check and process.returncode != 0:
        raise CannotJudge(f"{name} exited with {process.returncode}")
    return output, seconds, process.returncode


def conclude(title, check, out=None):
    """Runs check(log) and returns the exit status: 0 pass, 1 failed on its figures, 2 no verdict.

    The one-line result is printed and, with an output folder, ends run.log
    and fills result.txt there.
    """
    started = time.time()
    log = open(os.path.join(out, "run.log"), "w") if out else open(os.devnull, "w")
    with log:
        try:
            result = f"{title}PASS: " + check(log)
            status = 0
        except CheckFailed as failure:
            result = f"{title}FAIL: {failure}"
            status = 1
        except CannotJudge as failure:
            result = f"{title}FAIL: {failure}"
            status = 2
        except Exception as error:
            result = f"{title}FAIL: the check itself broke: {error!r}"
            status = 2
        result += f" [{time.time() - started:.0f} s]"
        log.write(f"\n{result}\n")
    if out:
        with open(os.path.join(out, "result.txt"), "w") as summary:
            summary.write(result + "\n")
    print(result)
    return status
