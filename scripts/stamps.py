#!/usr/bin/env python3
"""Content stamps of the flow stages, by which make decides what to redo."""
import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

FORMAT = 2
CACHED_SIZE = 1 << 20
SPACE = " \t\r\f\v"
QUERY_TIMEOUT = 120

# Version lines: the arguments that print one, and the form it must have
TOOLS = {
    "yosys": (["-V"], r"Yosys \S+.*"),
    "openroad": (["-version"], r"[\w.+-]+"),
    "klayout": (["-v"], r"KLayout \S+"),
    "klayout-python": (["-c", "import klayout; print('klayout', klayout.__version__)"], r"klayout \S+"),
}

# Prints the files that each settings name holds, once the settings are read
VALUES_SCRIPT = r"""
source [lindex $argv 0]
puts "\nstamps: values"
foreach name [lrange $argv 1 end] {
  if {[catch {set ::$name} value] || [catch {llength $value} count]} {
    puts "unset $name"
    continue
  }
  puts "list $name $count"
  foreach item $value {
    puts $item
  }
}
"""


class TclError(Exception):
    pass


class InputError(Exception):
    """A kit file or a tool version that cannot be read."""


# Tcl parsing

class Word:
    def __init__(self, text, literal, scripts):
        self.text = text
        self.literal = literal
        self.scripts = scripts


class Command:
    def __init__(self, text, words):
        self.text = text
        self.words = words


class Parser:
    def __init__(self, text):
        self.text = text
        self.size = len(text)

    def script(self, index=0, close=None):
        text = self.text
        commands = []
        while True:
            while index < self.size:
                if text.startswith("\\\n", index):
                    index += 2
                elif text[index] in SPACE or text[index] in "\n;":
                    index += 1
                elif text[index] == "#":
                    index = self.comment_end(index)
                else:
                    break
            if index >= self.size:
                if close:
                    raise TclError(f"missing {close}")
                return commands, index
            if close and text[index] == close:
                return commands, index + 1
            start = index
            words = []
            while True:
                while index < self.size and (text[index] in SPACE or text.startswith("\\\n", index)):
                    index += 2 if text[index] == "\\" else 1
                if index >= self.size or text[index] in "\n;" or (close and text[index] == close):
                    break
                word, index = self.word(index, close)
                words.append(word)
            commands.append(Command(text[start:index], words))

    def comment_end(self, index):
        while index < self.size:
            if self.text[index] == "\\":
                index += 2
            elif self.text[index] == "\n":
                return index
            else:
                index += 1
        return self.size

    def word_end(self, index, close):
        text = self.text
        if not (index >= self.size or text[index] in SPACE or text[index] in "\n;"
                or text.startswith("\\\n", index) or (close and text[index] == close)):
            raise TclError(f"extra characters after a word at offset {index}")

    def word(self, index, close):
        text = self.text
        start = index
        expanded = text.startswith("{*}", index) and index + 3 < self.size \
            and text[index + 3] not in SPACE + "\n;"
        if expanded:
            index += 3
        scripts = []
        plain = not expanded
        if text[index] == "{":
            index = self.braces_end(index)
            self.word_end(index, close)
            literal = text[start + 1:index - 1] if plain else None
            return Word(text[start:index], literal, scripts), index
        if text[index] == '"':
            index += 1
            while True:
                if index >= self.size:
                    raise TclError('missing "')
                character = text[index]
                if character == '"':
                    break
                if character == "\\":
                    plain = False
                    index += 2
                elif character == "[":
                    plain = False
                    commands, index = self.script(index + 1, "]")
                    scripts.append(commands)
                elif character == "$":
                    index, found = self.variable(index, scripts)
                    plain = plain and not found
                else:
                    index += 1
            index += 1
            self.word_end(index, close)
            literal = text[start + 1:index - 1] if plain else None
            return Word(text[start:index], literal, scripts), index
        while index < self.size:
            character = text[index]
            if character in SPACE or character in "\n;" or (close and character == close):
                break
            if character == "\\":
                if text.startswith("\\\n", index):
                    break
                plain = False
                index += 2
            elif character == "[":
                plain = False
                commands, index = self.script(index + 1, "]")
                scripts.append(commands)
            elif character == "$":
                index, found = self.variable(index, scripts)
                plain = plain and not found
            else:
                index += 1
        return Word(text[start:index], text[start:index] if plain else None, scripts), index

    def braces_end(self, index):
        depth = 0
        while True:
            if index >= self.size:
                raise TclError("missing close-brace")
            character = self.text[index]
            if character == "\\":
                index += 2
                continue
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    return index + 1
            index += 1

    def variable(self, index, scripts):
        text = self.text
        index += 1
        if index < self.size and text[index] == "{":
            end = text.find("}", index)
            if end < 0:
                raise TclError("missing close-brace of a variable name")
            return end + 1, True
        match = re.compile(r"(?:\w|::)+").match(text, index)
        if not match:
            return index, False
        index = match.end()
        if index < self.size and text[index] == "(":
            index += 1
            while True:
                if index >= self.size:
                    raise TclError("missing )")
                character = text[index]
                if character == ")":
                    return index + 1, True
                if character == "\\":
                    index += 2
                elif character == "[":
                    commands, index = self.script(index + 1, "]")
                    scripts.append(commands)
                elif character == "$":
                    index, _ = self.variable(index, scripts)
                else:
                    index += 1
        return index, True

    def expression(self):
        scripts = []
        index = 0
        while index < self.size:
            character = self.text[index]
            if character == "{":
                index = self.braces_end(index)
            elif character == "\\":
                index += 2
            elif character == "[":
                commands, index = self.script(index + 1, "]")
                scripts.append(commands)
            elif character == "$":
                index, _ = self.variable(index, scripts)
            else:
                index += 1
        return scripts


# Names that settings commands define

PURE = {
    "list", "concat", "join", "split", "string", "lindex", "llength", "lrange", "lsort", "lsearch",
    "lreplace", "lreverse", "linsert", "lrepeat", "format", "info", "file", "puts", "error",
    "return", "break", "continue", "glob", "global",
}
SETTERS = {"set", "lappend", "append", "incr", "lset"}
SUBCOMMANDS = {
    "array": ({"set", "unset"}, {"names", "get", "exists", "size"}),
    "dict": ({"set", "unset", "lappend", "append", "incr"},
             {"get", "exists", "keys", "values", "size", "create", "merge", "replace", "remove"}),
}


def variable_name(word):
    text = word.literal if word.literal is not None else word.text
    match = re.fullmatch(r"(?:::)?(\w+)(\(.*\))?", text, re.S)
    return match.group(1) if match else None


def script_names(commands):
    names, known = set(), True
    for command in commands:
        found, fine = command_names(command)
        names |= found
        known = known and fine
    return names, known


def body_names(word):
    if word.literal is None:
        return set(), False
    return script_names(Parser(word.literal).script()[0])


def expression_names(word):
    if word.literal is None:
        return set(), True
    names, known = set(), True
    for commands in Parser(word.literal).expression():
        found, fine = script_names(commands)
        names |= found
        known = known and fine
    return names, known


def command_names(command):
    """Names a command defines, and whether every one of its effects is known."""
    names, known = set(), True
    for word in command.words:
        for commands in word.scripts:
            found, fine = script_names(commands)
            names |= found
            known = known and fine
    head = command.words[0].literal
    if head is None:
        return names, False
    head = head.removeprefix("::")
    args = command.words[1:]
    targets = []
    parts = []
    if head == "set" and len(args) in (1, 2):
        targets = args[:1] if len(args) == 2 else []
    elif head in SETTERS and args:
        targets = args[:1]
    elif head == "unset":
        targets = [arg for arg in args if not (arg.literal or "").startswith("-")]
    elif head == "lassign" and args:
        targets = args[1:]
    elif head == "variable":
        targets = args[0::2]
    elif head in SUBCOMMANDS and len(args) >= 2:
        setting, pure = SUBCOMMANDS[head]
        if args[0].literal in setting:
            targets = args[1:2]
        elif args[0].literal not in pure:
            known = False
    elif head == "proc" and len(args) == 3 and args[0].literal is not None:
        name = args[0].literal.removeprefix("::")
        if re.fullmatch(r"\w+", name):
            names.add(name)
        else:
            known = False
    elif head in ("foreach", "lmap") and len(args) >= 3 and len(args) % 2 == 1:
        for variables in args[0:-1:2]:
            if variables.literal is None:
                known = False
            else:
                names.update(name.removeprefix("::") for name in variables.literal.split())
        parts.append(body_names(args[-1]))
    elif head == "for" and len(args) == 4:
        parts += [body_names(args[0]), expression_names(args[1]), body_names(args[2]), body_names(args[3])]
    elif head == "while" and len(args) == 2:
        parts += [expression_names(args[0]), body_names(args[1])]
    elif head == "if":
        clauses = [arg for arg in args if arg.literal != "then"]
        while clauses:
            if len(clauses) == 1:
                parts.append(body_names(clauses.pop(0)))
            elif clauses[0].literal in ("elseif", "else"):
                clauses.pop(0)
            else:
                parts += [expression_names(clauses.pop(0)), body_names(clauses.pop(0))]
    elif head == "expr":
        parts += [expression_names(arg) for arg in args]
    elif not (head in PURE or head.startswith(("tcl::mathfunc::", "tcl::mathop::"))):
        known = False
    for target in targets:
        name = variable_name(target)
        if name is None:
            known = False
        else:
            names.add(name)
    for found, fine in parts:
        names |= found
        known = known and fine
    return names, known


# Settings a stage uses

def code(text):
    return "\n".join(line for line in text.split("\n") if not line.lstrip().startswith("#"))


def references(text, names):
    """Names used in a script: $name, ${name}, $::name, name(index), proc calls and name lists."""
    return {match.group(1) for match in re.finditer(r"(?<![\w-])(\w+)", code(text))} & names


class Settings:
    def __init__(self, path):
        self.path = path
        with open(path) as file:
            self.text = file.read()
        self.error = None
        self.commands = []
        try:
            commands, _ = Parser(self.text).script()
            for command in commands:
                try:
                    names, known = command_names(command)
                except TclError:
                    names, known = set(), False
                if names or not known:
                    self.commands.append((command.text, names, known))
        except TclError as error:
            self.error = str(error)
            print(f"stamps: {path}: {error}, so every stage takes the whole file", file=sys.stderr)
        self.defined = set().union(*(names for _, names, _ in self.commands))

    def record(self, scripts):
        if self.error:
            return {"digest": digest_text(self.text), "names": {"(whole file)": digest_text(self.text)}}
        texts = "\n".join(scripts)
        included = {index for index, (_, _, known) in enumerate(self.commands) if not known}
        pending = references(texts, self.defined)
        for index in included:
            pending |= references(self.commands[index][0], self.defined)
        used = set()
        while pending:
            name = pending.pop()
            used.add(name)
            for index, (text, names, _) in enumerate(self.commands):
                if name in names and index not in included:
                    included.add(index)
                    pending |= references(text, self.defined) - used
        per_name = {}
        for name in sorted(used):
            per_name[name] = digest_text("\n".join(text for text, names, _ in self.commands if name in names))
        if any(not self.commands[index][2] for index in included):
            per_name["(unattributed)"] = digest_text(
                "\n".join(text for text, _, known in self.commands if not known))
        ordered = "\n\0".join(self.commands[index][0] for index in sorted(included))
        return {"digest": digest_text(ordered), "names": per_name}


# Digests

def digest_text(text):
    return hashlib.sha256(text.encode()).hexdigest()


class Digests:
    """File digests. Those of big files are kept by inode, size and change time,
    which every write changes, so that a database is read once, not at every make."""

    def __init__(self, folder):
        self.path = os.path.join(folder, "digests")
        self.changed = False
        self.seen = {}
        try:
            with open(self.path) as file:
                self.cache = json.load(file)
        except (OSError, ValueError):
            self.cache = {}

    def __call__(self, path):
        try:
            status = os.stat(path)
        except OSError:
            return "missing"
        key = os.path.abspath(path)
        identity = [status.st_dev, status.st_ino, status.st_size, status.st_mtime_ns, status.st_ctime_ns]
        for entry in (self.seen.get(key), self.cache.get(key)):
            if entry and entry[:-1] == identity:
                return entry[-1]
        with open(path, "rb") as file:
            digest = hashlib.file_digest(file, "sha256").hexdigest()
        self.seen[key] = identity + [digest]
        if status.st_size >= CACHED_SIZE:
            self.cache[key] = identity + [digest]
            self.changed = True
        return digest

    def save(self):
        if not self.changed:
            return
        os.makedirs(os.path.dirname(self.path), exist_ok=True)
        try:
            with open(self.path) as file:
                current = json.load(file)
        except (OSError, ValueError):
            current = {}
        current.update(self.cache)
        current = {key: value for key, value in current.items() if os.path.exists(key)}
        write_json(self.path, current)


def write_json(path, value):
    temporary = f"{path}.{os.getpid()}"
    with open(temporary, "w") as file:
        json.dump(value, file, indent=1, sort_keys=True)
        file.write("\n")
    os.replace(temporary, path)


# Kit files and tools

class Kit:
    """The files that settings names hold, from the settings sourced in tclsh."""

    def __init__(self, settings):
        self.settings = settings
        self.names = set()
        self.values = None
        self.error = None

    def files(self, name):
        if self.values is None or name not in self.names:
            self.evaluate(self.names | {name})
        if self.error:
            raise InputError(self.error)
        if name not in self.values:
            raise InputError(f"the settings hold no {name}")
        if not self.values[name]:
            raise InputError(f"{name} is empty in the settings")
        return self.values[name]

    def evaluate(self, names):
        self.names |= names
        self.values, self.error = {}, None
        command = ["tclsh", "/dev/stdin", self.settings, *sorted(self.names)]
        try:
            result = subprocess.run(command, input=VALUES_SCRIPT, capture_output=True, text=True,
                                    timeout=QUERY_TIMEOUT)
        except (OSError, subprocess.TimeoutExpired) as error:
            self.error = f"tclsh cannot read {self.settings}: {error}"
            return
        marker = "\nstamps: values\n"
        if result.returncode or marker not in result.stdout:
            lines = result.stderr.strip().split("\n")
            message = lines[0] or f"exit status {result.returncode}"
            for before, line in zip(lines, lines[1:]):
                if line.strip().startswith("(file "):
                    message += f" in {before.strip()} {line.strip()}"
                    break
            self.error = f"tclsh cannot read {self.settings}: {message}"
            return
        lines = result.stdout.rsplit(marker, 1)[1].split("\n")
        index = 0
        while index < len(lines) and lines[index]:
            kind, name, *count = lines[index].split(" ")
            index += 1
            if kind == "list":
                self.values[name] = lines[index:index + int(count[0])]
                index += int(count[0])


class Tools:
    """Version lines of the tools, each asked once, all at the same time."""

    def __init__(self, commands):
        self.commands = commands
        self.names = set()
        self.lines = {}

    def line(self, name):
        if name not in self.lines:
            self.query(self.names | {name})
        line = self.lines[name]
        if isinstance(line, InputError):
            raise line
        return line

    def query(self, names):
        self.names |= names
        running = {}
        for name in sorted(self.names - set(self.lines)):
            arguments, _ = TOOLS[name]
            command = shlex.split(self.commands.get(name, name)) + arguments
            shown = " ".join(shlex.quote(word) for word in command)
            try:
                running[name] = shown, subprocess.Popen(command, stdin=subprocess.DEVNULL, stdout=subprocess.PIPE,
                                                        stderr=subprocess.PIPE, text=True)
            except OSError as error:
                self.lines[name] = InputError(f"{shown} cannot run ({error.strerror})")
        for name, (shown, process) in running.items():
            try:
                output, errors = process.communicate(timeout=QUERY_TIMEOUT)
            except subprocess.TimeoutExpired:
                process.kill()
                process.communicate()
                self.lines[name] = InputError(f"{shown} gave no version line in {QUERY_TIMEOUT} s")
                continue
            line = output.split("\n", 1)[0].strip()
            if process.returncode:
                reason = (errors.strip() or output.strip()).split("\n")[0]
                self.lines[name] = InputError(f"{shown} exited with status {process.returncode}"
                                              + (f" ({reason})" if reason else ""))
            elif not line:
                self.lines[name] = InputError(f"{shown} printed no version line")
            elif not re.fullmatch(TOOLS[name][1], line):
                self.lines[name] = InputError(f"{shown} printed {line!r}, not a version line")
            else:
                self.lines[name] = line


# Stages

class Stage:
    def __init__(self, spec):
        fields = spec.split("|")
        if len(fields) != 3 or not fields[0]:
            raise SystemExit(f"stamps: a stage is name|outputs|reads, not {spec!r}")
        self.name = fields[0].strip()
        self.outputs = fields[1].split()
        self.reads, self.kit, self.tools, self.parameters = [], [], [], {}
        for read in fields[2].split():
            if read.startswith("kit:"):
                self.kit.append(read.removeprefix("kit:"))
            elif read.startswith("tool:"):
                self.tools.append(read.removeprefix("tool:"))
            elif "=" in read:
                name, value = read.split("=", 1)
                self.parameters[name] = value
            else:
                self.reads.append(read)
        for tool in self.tools:
            if tool not in TOOLS:
                raise SystemExit(f"stamps: {self.name} names the tool {tool}, which has no known version line")


class Flow:
    def __init__(self, build, settings, tools):
        self.build = build
        self.folder = os.path.join(build, "stamps")
        self.settings_path = settings
        self.settings = None
        self.digests = Digests(self.folder)
        self.kit = Kit(settings)
        self.tools = Tools(tools)

    def expect(self, stages):
        """Kit names and tools of all the stages, read together once the first is needed."""
        for stage in stages:
            self.kit.names.update(stage.kit)
            self.tools.names.update(stage.tools)

    def key(self, path):
        path = os.path.abspath(path)
        build = os.path.abspath(self.build)
        if path.startswith(build + os.sep):
            return "$BUILD/" + os.path.relpath(path, build)
        return os.path.relpath(path)

    def in_build(self, path):
        return self.key(path).startswith("$BUILD/")

    # Kit files are named from their installation's root, so that a copy of
    # the kit elsewhere with the same content leaves every stamp as it is.
    def kit_key(self, path):
        path = os.path.abspath(path)
        roots = [(variable, os.path.abspath(os.environ[variable]))
                 for variable in ("PDK_ROOT", "FLOW_HOME") if os.environ.get(variable)]
        for variable, root in sorted(roots, key=lambda item: -len(item[1])):
            if path.startswith(root + os.sep):
                return f"${variable}/" + os.path.relpath(path, root)
        return path

    def scripts(self, stage):
        """The stage's Tcl scripts, with the repository's scripts that they source."""
        found = []
        pending = [read for read in stage.reads if read.endswith(".tcl") and not self.in_build(read)]
        while pending:
            path = pending.pop(0)
            if path in found or os.path.normpath(path) == os.path.normpath(self.settings_path):
                continue
            found.append(path)
            if not os.path.exists(path):
                continue
            with open(path) as file:
                text = file.read()
            for match in re.finditer(r"^\s*source\s+([\w./-]+)\s*$", code(text), re.M):
                if os.path.exists(match.group(1)):
                    pending.append(match.group(1))
        return found

    def record(self, stage):
        scripts = self.scripts(stage)
        files = {}
        for path in stage.reads + scripts:
            files[self.key(path)] = self.digests(path)
        kit = {}
        for name in stage.kit:
            for path in self.kit.files(name):
                if not os.path.isfile(path):
                    state = "not a file" if os.path.exists(path) else "missing"
                    raise InputError(f"{name} names {self.kit_key(path)}, which is {state}")
                kit[self.kit_key(path)] = self.digests(path)
        tools = {name: self.tools.line(name) for name in stage.tools}
        record = {"format": FORMAT, "stage": stage.name, "files": files, "kit": kit, "tools": tools,
                  "parameters": stage.parameters}
        if scripts:
            if self.settings is None:
                self.settings = Settings(self.settings_path)
            texts = []
            for path in scripts:
                if os.path.exists(path):
                    with open(path) as file:
                        texts.append(file.read())
            record["settings"] = self.settings.record(texts)
        return record

    def stamp_path(self, name):
        return os.path.join(self.folder, name)

    def differences(self, stage):
        """Why the stage must run again, or nothing when its stamp holds."""
        missing = [path for path in stage.outputs if not os.path.exists(path)]
        if missing:
            return [f"{self.key(missing[0])} is missing"]
        try:
            with open(self.stamp_path(stage.name)) as file:
                stamp = json.load(file)
            if stamp.get("format") == 1 and stamp.get("stage") == stage.name:
                return ["its stamp holds no kit or tool digests"]
            if stamp.get("format") != FORMAT or stamp.get("stage") != stage.name:
                return ["its stamp is of another kind"]
        except FileNotFoundError:
            return ["it has no stamp"]
        except (OSError, ValueError, AttributeError):
            return ["its stamp is unreadable"]
        try:
            record = self.record(stage)
        except InputError as error:
            return [str(error)]
        reasons = []
        files = stamp.get("files", {})
        for key in sorted(set(files) | set(record["files"])):
            if files.get(key) != record["files"].get(key):
                reasons.append(f"{key} changed")
        kit = stamp.get("kit", {})
        for key in sorted(set(kit) | set(record["kit"])):
            if kit.get(key) != record["kit"].get(key):
                reasons.append(f"{key} changed")
        tools = stamp.get("tools", {})
        for name in sorted(set(tools) | set(record["tools"])):
            if tools.get(name) != record["tools"].get(name):
                reasons.append(f"{name} is now {record['tools'].get(name)!r}, was {tools.get(name)!r}")
        if stamp.get("parameters") != record["parameters"]:
            reasons.append("its parameters changed")
        old = stamp.get("settings", {})
        new = record.get("settings", {})
        if old.get("digest") != new.get("digest"):
            names, new_names = old.get("names", {}), new.get("names", {})
            changed = sorted(name for name in set(names) | set(new_names) if names.get(name) != new_names.get(name))
            if "(whole file)" in new_names:
                changed = ["(whole file)"]
            shown = " ".join(changed[:4]) + (f" and {len(changed) - 4} more" if len(changed) > 4 else "")
            reasons.append(f"settings {shown} changed" if changed else "settings changed order")
        return reasons

    def stale(self, stages, quiet):
        stale = {}
        for stage in stages:
            reasons = self.differences(stage)
            if reasons:
                stale[stage.name] = reasons
                built = any(os.path.exists(path) for path in stage.outputs)
                if built and not quiet:
                    more = f" and {len(reasons) - 1} more" if len(reasons) > 1 else ""
                    print(f"stamps: {stage.name} runs again: {reasons[0]}{more}", file=sys.stderr)
        producer = {}
        for stage in stages:
            for path in stage.outputs:
                producer[self.key(path)] = stage.name
        pending = list(stale)
        while pending:
            name = pending.pop()
            for stage in stages:
                if stage.name not in stale and any(producer.get(self.key(read)) == name for read in stage.reads):
                    stale[stage.name] = [f"{name} runs again"]
                    pending.append(stage.name)
        return [stage.name for stage in stages if stage.name in stale]

    def stamp(self, stage):
        try:
            record = self.record(stage)
        except InputError as error:
            raise SystemExit(f"stamps: {stage.name} cannot be stamped: {error}")
        record["threads"] = os.environ.get("THREADS", "")
        return record

    def write(self, name, record):
        os.makedirs(self.folder, exist_ok=True)
        write_json(self.stamp_path(name), record)
        self.digests.save()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--tool", action="append", default=[], metavar="NAME=COMMAND",
                        help="the command that runs a tool, when not its own name")
    commands = parser.add_subparsers(dest="command", required=True)
    stale = commands.add_parser("stale", help="print the stages to run again")
    stale.add_argument("--quiet", action="store_true", help="without the reasons")
    stale.add_argument("stages", nargs="*")
    commands.add_parser("begin", help="set a stage's stamp aside before it runs").add_argument("stage")
    commands.add_parser("commit", help="write a stage's stamp once it has run").add_argument("name")
    commands.add_parser("adopt", help="stamp the built stages as they stand").add_argument("stages", nargs="*")
    options = parser.parse_args()
    tools = {}
    for tool in options.tool:
        name, _, command = tool.partition("=")
        if name not in TOOLS or not command.strip():
            raise SystemExit(f"stamps: --tool {tool!r} is not a known tool with its command")
        tools[name] = command
    flow = Flow(options.build, options.settings, tools)

    if options.command == "stale":
        stages = [Stage(spec) for spec in options.stages]
        flow.expect(stages)
        print(" ".join(flow.stale(stages, options.quiet)))

    # The digests are taken before the stage runs, so that a script edited
    # while it runs leaves the stage stale. A stage whose kit or tools
    # cannot be read stops here and keeps its old stamp.
    elif options.command == "begin":
        stage = Stage(options.stage)
        flow.expect([stage])
        record = flow.stamp(stage)
        try:
            os.remove(flow.stamp_path(stage.name))
        except FileNotFoundError:
            pass
        flow.write(stage.name + ".pending", record)

    elif options.command == "commit":
        pending = flow.stamp_path(options.name) + ".pending"
        if not os.path.exists(pending):
            raise SystemExit(f"stamps: {options.name} was not begun")
        os.replace(pending, flow.stamp_path(options.name))

    elif options.command == "adopt":
        stages = [Stage(spec) for spec in options.stages]
        flow.expect(stages)
        built = [stage for stage in stages if all(os.path.exists(path) for path in stage.outputs)]
        records = {stage.name: flow.stamp(stage) for stage in built}
        for stage in stages:
            if stage.name in records:
                flow.write(stage.name, records[stage.name])
                print(f"stamps: {stage.name} stamped")
            else:
                print(f"stamps: {stage.name} not built, left unstamped")


if __name__ == "__main__":
    main()
