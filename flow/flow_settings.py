"""Layout settings from flow/config.tcl."""

import os
import subprocess

DUMP = r"""
source {%s}
foreach name [lsort [info vars]] {
  if {[array exists $name] || [string match tcl_* $name] || $name in {argc argv argv0 auto_path errorCode errorInfo}} {
    continue
  }
  puts -nonewline "$name\x00[set $name]\x00"
}
"""


def split_list(text):
    """Split a Tcl list into its words, keeping braced groups whole."""
    words = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
            elif depth == 0:
                words.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth != 0:
        raise ValueError("unbalanced braces in %r" % text)
    if word:
        words.append(word)
    return words


class Settings:
    def __init__(self, path):
        self.path = path
        result = subprocess.run(["tclsh"], input=DUMP % os.path.abspath(path), capture_output=True,
                                text=True, check=False)
        if result.returncode != 0:
            raise RuntimeError("cannot read %s: %s" % (path, result.stderr.strip()))
        fields = result.stdout.split("\x00")
        self.values = dict(zip(fields[0::2], fields[1::2]))

    def text(self, name):
        if name not in self.values:
            raise KeyError("%s sets no %s" % (self.path, name))
        return self.values[name]

    def number(self, name):
        return float(self.text(name))

    def words(self, name):
        return split_list(self.text(name))

    def numbers(self, name):
        return [float(word) for word in self.words(name)]

    def table(self, name):
        words = self.words(name)
        if len(words) % 2:
            raise ValueError("%s: %s is no list of pairs" % (self.path, name))
        return {key: split_list(value) for key, value in zip(words[0::2], words[1::2])}
