"""Vector files for the unit testbenches, listed with their line counts and CRC-32 sums.

The manifest is written last, so a generator that stops early leaves none and
every testbench that reads the folder fails.
"""

import pathlib
import zlib

MANIFEST = "vectors.sum"


class VectorFolder:
    def __init__(self, folder):
        self.folder = pathlib.Path(folder)
        self.folder.mkdir(parents=True, exist_ok=True)
        (self.folder / MANIFEST).unlink(missing_ok=True)
        self.entries = []

    def write(self, name, words, digits):
        lines = []
        limit = 1 << (4 * digits)
        for index, word in enumerate(words):
            word = int(word)
            if not 0 <= word < limit:
                raise ValueError(f"{name} line {index + 1}: {word:#x} does not fit in {digits} hex digits")
            lines.append(f"{word:0{digits}x}\n")
        data = "".join(lines).encode("ascii")
        (self.folder / name).write_bytes(data)
        self.entries.append((name, digits, len(lines), zlib.crc32(data)))

    def close(self):
        text = "".join(f"{name} {digits} {lines} {crc:08x}\n" for name, digits, lines, crc in self.entries)
        (self.folder / MANIFEST).write_text(text)
