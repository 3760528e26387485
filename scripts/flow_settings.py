import re


def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            for end in range(index, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            words.append(text[index + 1:end])
            index = end + 1
        elif text[index] == '"':
            end = text.index('"', index + 1)
            words.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def read(path):
    values = {}
    with open(path) as settings:
        for line in settings:
            match = re.match(r"set (\w+) (.+?)\s*$", line)
            if not match or "$" in match.group(2) or "[" in match.group(2).replace("\\[", ""):
                continue
            value = match.group(2)
            values[match.group(1)] = tcl_words(value)[0] if value.startswith(("{", '"')) else value
    return values


def number(values, name):
    return float(values[name])


def table(values, name):
    words = tcl_words(values[name])
    return dict(zip(words[0::2], words[1::2]))
