Report copies
=============

These are copies of the project's own reports (``make -k reports``,
``make report-grid`` and ``make latency``, whose scripts ``doc/reports.rst``
describes). The timing, clock, Gray-bus and Vt reports were written on the
routed partition of commit 28d2ff0 (rebuilt unchanged on commit a46caea),
with the parasitics of its whole sign-off run, and the routed top of commit
9cd2ce7, which the reports extracted themselves with the platform's rules. The grid report read the top's floorplan of
commit f6c8f83, and the latency report the RTL. Each file names the
database and parasitics it read. Every report passes.
