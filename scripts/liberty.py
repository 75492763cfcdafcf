"""Liberty reader"""

import re


class LibertyError(ValueError):
    pass


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.lists = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(text, where="Liberty text"):
    """The text as nested groups, with simple attributes as strings and complex ones as lists"""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    tokens = re.findall(r'"[^"]*"|[A-Za-z_][\w.\[\]]*|-?[\d.eE+-]+|[{}();:,]|\S', text)
    root = Group("root", "")
    stack = [root]
    index = 0
    try:
        while index < len(tokens):
            token = tokens[index]
            if token == "}":
                stack.pop()
                index += 1
            elif tokens[index + 1:index + 2] == [":"]:
                end = tokens.index(";", index)
                stack[-1].attributes[token] = " ".join(tokens[index + 2:end]).strip('"')
                index = end + 1
            elif tokens[index + 1:index + 2] == ["("]:
                close = tokens.index(")", index)
                arguments = [item.strip('"') for item in tokens[index + 2:close] if item != ","]
                if tokens[close + 1:close + 2] == ["{"]:
                    group = Group(token, " ".join(arguments))
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index = close + 2
                else:
                    stack[-1].lists[token] = arguments
                    index = close + 2 if tokens[close + 1:close + 2] == [";"] else close + 1
            else:
                raise LibertyError(f"{where}: unread text at '{' '.join(tokens[index:index + 6])}'")
    except (IndexError, ValueError) as error:
        if isinstance(error, LibertyError):
            raise
        raise LibertyError(f"{where}: text ends inside a statement")
    if len(stack) != 1:
        raise LibertyError(f"{where}: unbalanced braces")
    return root
