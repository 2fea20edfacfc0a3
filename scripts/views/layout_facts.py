"""Layout facts written by the layout views session"""

from dataclasses import dataclass, field


class FactsError(Exception):
    pass


@dataclass
class Facts:
    die: tuple = ()
    keepout: tuple = ()
    instances: int = 0
    physical_instances: int = 0
    macros: list = field(default_factory=list)
    pins: dict = field(default_factory=lambda: {"VDD": [], "VSS": []})
    straps: dict = field(default_factory=lambda: {"VDD": [], "VSS": []})


def read_facts(path):
    facts = Facts()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            kind = words[0]
            try:
                if kind == "die" and len(words) == 5:
                    facts.die = tuple(float(value) for value in words[1:])
                elif kind == "keepout" and len(words) == 5:
                    facts.keepout = tuple(float(value) for value in words[1:])
                elif kind == "instances" and len(words) == 3:
                    facts.instances, facts.physical_instances = int(words[1]), int(words[2])
                elif kind == "macro" and len(words) == 7:
                    facts.macros.append((words[1], words[2], *(float(value) for value in words[3:])))
                elif kind in ("pin", "strap") and len(words) == 7 and words[1] in ("VDD", "VSS"):
                    target = facts.pins if kind == "pin" else facts.straps
                    target[words[1]].append((words[2], *(float(value) for value in words[3:])))
                else:
                    raise ValueError
            except ValueError:
                raise FactsError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if not facts.die or not facts.keepout or not facts.instances:
        raise FactsError(f"{path} lacks the die, the keep-out or the instance count")
    return facts
