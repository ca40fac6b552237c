#!/usr/bin/env python3
# ============================================================================
# build.py
# Build the reStructuredText documents to HTML
# ============================================================================

import sys
from pathlib import Path

from docutils import nodes
from docutils.core import publish_file
from docutils.parsers.rst import Directive, directives
from docutils.utils import SystemMessage


# toctree without Sphinx
class TocTree(Directive):
    has_content = True
    option_spec = {"maxdepth": directives.nonnegative_int}

    def run(self):
        entries = nodes.bullet_list()
        for name in self.content:
            name = name.strip()
            if not name:
                continue
            link = nodes.reference("", name, refuri=name + ".html")
            entries += nodes.list_item("", nodes.paragraph("", "", link))
        return [entries]


directives.register_directive("toctree", TocTree)


def main():
    source = Path(__file__).resolve().parent
    target = Path(sys.argv[1]) if len(sys.argv) > 1 else source.parent / "build" / "doc"
    target.mkdir(parents=True, exist_ok=True)

    # Warnings stop the build, so a broken table never reaches the HTML.
    settings = {"halt_level": 2, "report_level": 2, "exit_status_level": 2}

    documents = sorted(source.glob("*.rst"))
    if not documents:
        print("no documents in", source)
        return 1

    for document in documents:
        output = target / (document.stem + ".html")
        try:
            publish_file(source_path=str(document),
                         destination_path=str(output),
                         writer_name="html",
                         settings_overrides=settings)
        except SystemMessage as message:
            print("failed", document.name)
            print(message)
            return 1
        print("built", output)

    return 0


if __name__ == "__main__":
    sys.exit(main())
