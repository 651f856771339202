Report copies
=============

These are copies of the project's own reports (``make -k reports`` and
``make latency``, whose scripts ``doc/reports.rst`` describes), written on
the routed partition of commit 28d2ff0 and the routed top of commit 72da747.
Each file names the database and parasitics it read. The clock report fails
on the skew through the hierarchy at SS (113.1 ps against 100), and every
other report passes.
