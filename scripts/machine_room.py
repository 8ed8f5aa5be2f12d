#!/usr/bin/env python3
"""Print, on one line, the room that a job finds on this machine when it starts: free disk at a
folder, available memory, the memory limit and use of this process's control group, the load and
the cores. The equivalence jobs print it, because the checker's search takes another course where
disk or memory is short. A figure that cannot be read is printed as 'unknown', with the reason."""

import argparse
import os
import shutil
import sys


def megabytes(value):
    return f"{value // (1 << 20):,} MB"


def disk_free(folder):
    try:
        return megabytes(shutil.disk_usage(folder).free)
    except OSError as error:
        return f"unknown ({error.strerror})"


def memory_available():
    try:
        with open("/proc/meminfo") as meminfo:
            for line in meminfo:
                if line.startswith("MemAvailable:"):
                    return megabytes(int(line.split()[1]) * 1024)
        return "unknown (no MemAvailable in /proc/meminfo)"
    except OSError as error:
        return f"unknown ({error.strerror})"


def read_number(path):
    with open(path) as handle:
        text = handle.read().strip()
    return None if text == "max" else int(text)


def control_group_memory():
    """Limit and use of this process's memory control group (version 2, else version 1). A limit
    of 2^60 bytes or more, or 'max', is no limit."""
    try:
        with open("/proc/self/cgroup") as handle:
            lines = [line.rstrip("\n").split(":", 2) for line in handle]
    except OSError as error:
        return f"unknown ({error.strerror})"
    candidates = []
    for _, controllers, path in lines:
        if "memory" in controllers.split(","):
            candidates += [(f"/sys/fs/cgroup/memory{path}", "memory.limit_in_bytes", "memory.usage_in_bytes"),
                           ("/sys/fs/cgroup/memory", "memory.limit_in_bytes", "memory.usage_in_bytes")]
        elif controllers == "":
            candidates += [(f"/sys/fs/cgroup{path}", "memory.max", "memory.current"),
                           ("/sys/fs/cgroup", "memory.max", "memory.current")]
    for folder, limit_name, usage_name in candidates:
        limit_path = os.path.join(folder, limit_name)
        if not os.path.exists(limit_path):
            continue
        try:
            limit = read_number(limit_path)
            usage = read_number(os.path.join(folder, usage_name))
        except (OSError, ValueError) as error:
            return f"unknown ({error})"
        used = megabytes(usage) if usage is not None else "unknown"
        if limit is None or limit >= 1 << 60:
            return f"no limit ({used} used)"
        return f"limit {megabytes(limit)}, {used} used"
    return "unknown (no memory controller file found)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the folder whose disk is reported")
    args = parser.parse_args()
    try:
        load = open("/proc/loadavg").read().split()[0]
    except OSError as error:
        load = f"unknown ({error.strerror})"
    cores = len(os.sched_getaffinity(0))
    print(f"room: disk {disk_free(args.folder)} free; memory {memory_available()} "
          f"available; control group: {control_group_memory()}; load {load} on {cores} cores")
    return 0


if __name__ == "__main__":
    sys.exit(main())
