import subprocess


class SimulatorError(Exception):
    pass


class FaultSimulator:
    def __init__(self, binary, model_path, threads):
        self.process = subprocess.Popen([binary, model_path, str(threads)], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True, bufsize=1 << 20)
        words = self.read_line().split()
        if not words or words[0] != "ready":
            raise SimulatorError(f"fault simulator did not start: {words}")
        self.node_count, self.fault_count = int(words[1]), int(words[2])

    def read_line(self):
        line = self.process.stdout.readline()
        if not line:
            raise SimulatorError(f"fault simulator stopped (exit {self.process.poll()})")
        return line.rstrip("\n")

    def send(self, text):
        self.process.stdin.write(text)
        self.process.stdin.flush()

    def set_faults(self, fault_ids):
        ids = list(fault_ids)
        self.send(f"faults {len(ids)}\n" + " ".join(map(str, ids)) + "\n")
        if self.read_line() != f"ok {len(ids)}":
            raise SimulatorError("fault list not taken")

    # Returns {fault id: index of its first detecting pattern}; detected faults are dropped.
    def simulate(self, patterns):
        if not patterns:
            return {}
        self.send(f"sim {len(patterns)}\n" + "\n".join(patterns) + "\n")
        words = self.read_line().split()
        if words[0] != "detected":
            raise SimulatorError(f"unexpected answer {words}")
        detections = {}
        for _ in range(int(words[1])):
            fault, pattern = self.read_line().split()
            detections[int(fault)] = int(pattern)
        return detections

    # Returns {fault id: up to limit detecting patterns}, without dropping before the limit.
    def detections(self, patterns, limit):
        if not patterns:
            return {}
        self.send(f"detections {len(patterns)} {limit}\n" + "\n".join(patterns) + "\n")
        words = self.read_line().split()
        if words[0] != "detections":
            raise SimulatorError(f"unexpected answer {words}")
        found = {}
        for _ in range(int(words[1])):
            numbers = list(map(int, self.read_line().split()))
            found[numbers[0]] = numbers[1:]
        return found

    def responses(self, patterns):
        if not patterns:
            return []
        self.send(f"good {len(patterns)}\n" + "\n".join(patterns) + "\n")
        return [self.read_line() for _ in patterns]

    # Returns a digit a node: bit 0 set where some pattern gave it 0, bit 1 where some gave it 1.
    def seen(self, patterns):
        if not patterns:
            return None
        self.send(f"seen {len(patterns)}\n" + "\n".join(patterns) + "\n")
        return self.read_line()

    # Returns the active transition faults that some pattern launches.
    def launched(self, patterns):
        if not patterns:
            return set()
        self.send(f"launched {len(patterns)}\n" + "\n".join(patterns) + "\n")
        words = self.read_line().split()
        if words[0] != "launched":
            raise SimulatorError(f"unexpected answer {words}")
        return {int(self.read_line()) for _ in range(int(words[1]))}

    def values(self, pattern):
        self.send("values\n" + pattern + "\n")
        return self.read_line()

    def close(self):
        if self.process.poll() is None:
            self.send("quit\n")
            self.process.wait()
