import pathlib
import re

ERROR_WORDS = re.compile(r"\b(error|fatal|assertion|failed)\b", re.IGNORECASE)

# the kit's memory models report a write or read with an unknown address or write enable
MEMORY_WARNING = re.compile(r"^warning: ce_in=1")


class SimulationLog:
    """Log and exit status of one simulation, with its messages split at the end of reset."""

    def __init__(self, path):
        self.path = pathlib.Path(path)
        self.problems = []
        self.lines = []
        self.reset_errors = []
        self.errors = []
        self.release = None
        status_file = self.path.with_suffix(".status")
        if not self.path.is_file() or not status_file.is_file():
            self.problems.append(f"no simulation log {self.path} or status {status_file}")
            return
        self.lines = self.path.read_text(errors="replace").splitlines()
        status = status_file.read_text().strip()
        if status != "0":
            self.problems.append(f"simulator exit status {status or 'missing'}")
        for line in self.lines:
            match = re.match(r"RELEASE (\d+)$", line)
            if match:
                self.release = int(match.group(1))
        if self.release is None:
            self.problems.append("reset was never released")
        self._split_errors()

    def _split_errors(self):
        # a message is followed by a line with its time in ps
        for number, line in enumerate(self.lines):
            if line.startswith(("READ ", "DONE ", "CASE ", "RELEASE ", "CHAIN ", "OUTPUT ", "Time:")) or line.startswith(" "):
                continue
            if not (line.startswith(("ERROR", "FAULT", "FATAL")) or ERROR_WORDS.search(line) or MEMORY_WARNING.match(line)):
                continue
            time = None
            if number + 1 < len(self.lines):
                match = re.search(r"Time: (\d+)", self.lines[number + 1])
                if match:
                    time = int(match.group(1))
            if time is not None and self.release is not None and time <= self.release and not line.startswith("FAULT"):
                self.reset_errors.append(line.strip())
            else:
                self.errors.append(line.strip())

    def error_summary(self):
        """Problems of the run itself, with the messages after reset counted rather than listed."""
        problems = list(self.problems)
        if self.errors:
            distinct = sorted(set(self.errors))
            problems.append(f"{len(self.errors)} error messages after reset, {len(distinct)} distinct, "
                            f"first: {self.errors[0]}")
        return problems

    def report_reset_errors(self):
        if self.reset_errors:
            distinct = sorted(set(self.reset_errors))
            print(f"{len(self.reset_errors)} assertion messages of the RTL before reset ended, not judged, such as:")
            for line in distinct[:3]:
                print(f"  {line}")
