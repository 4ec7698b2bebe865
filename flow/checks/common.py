import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# physical-only cells, which read_verilog turns into black boxes because they have no Liberty
PHYSICAL_CELL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP\w*)_ASAP7_75t_(L|R|SL)$")

# read_spef's warnings for a name that the netlist does not hold
SPEF_MISMATCH = re.compile(r"^Warning 16(4[7-9]|5[0-7])\b")

BLACK_BOX = re.compile(r"^Warning 198: .*module (\S+) not found")


class Check:
    def __init__(self, name, out_dir):
        self.name = name
        self.out_dir = Path(out_dir)
        self.out_dir.mkdir(parents=True, exist_ok=True)
        self.lines = []
        self.failures = []

    def say(self, line=""):
        print(line, flush=True)
        self.lines.append(line)

    def fail(self, reason):
        self.failures.append(reason)

    def require(self, *paths):
        missing = [str(path) for path in paths if not Path(path).is_file()]
        for path in missing:
            self.fail(f"missing {path}")
        return not missing

    def require_tool(self, tool):
        if shutil.which(tool) is None:
            self.fail(f"no {tool} on PATH")
            return False
        return True

    def finish(self):
        if self.failures:
            shown = "; ".join(self.failures[:6])
            if len(self.failures) > 6:
                shown += f"; and {len(self.failures) - 6} more"
            last = f"{self.name} FAIL: {shown}"
        else:
            last = f"{self.name} PASS"
        self.say(last)
        (self.out_dir / "report.txt").write_text("\n".join(self.lines) + "\n")
        return 1 if self.failures else 0


def describe(path):
    """A path with its modification time, so that a report names the version that it read."""
    try:
        stamp = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(path)))
    except OSError:
        return f"{path} (missing)"
    return f"{path} ({stamp} UTC)"


def run_tool(check, label, command, log, timeout, env=None):
    """Runs one tool session into its log and returns the log's lines, or None when it failed."""
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    env={**os.environ, **(env or {})}, timeout=timeout)
    except subprocess.TimeoutExpired:
        check.fail(f"{label}: no result after {timeout} s")
        return None
    except OSError as error:
        check.fail(f"{label}: {error}")
        return None
    lines = Path(log).read_text(errors="replace").splitlines()
    if result.returncode != 0:
        errors = [line.strip() for line in lines if line.startswith(("Error", "[ERROR"))]
        cause = errors[0] if errors else f"see {log}"
        check.fail(f"{label}: exit status {result.returncode}, {cause}")
        return None
    return lines


def session_faults(lines):
    """Errors, unknown cells and SPEF names that the netlist lacks, as read from a tool log."""
    faults = []
    for line in lines:
        if line.startswith("Error") or line.startswith("[ERROR"):
            faults.append(line.strip())
        elif SPEF_MISMATCH.match(line):
            faults.append(line.strip())
        else:
            match = BLACK_BOX.match(line)
            if match and not PHYSICAL_CELL.match(match.group(1)):
                faults.append(f"no timing model for {match.group(1)}")
    return faults


def main_guard(check, body):
    try:
        body()
    except Exception as error:
        check.fail(f"crash: {type(error).__name__}: {error}")
    sys.exit(check.finish())
