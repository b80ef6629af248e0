# Sign-off reports

`reduced_start_timing.json` is sign-off's timing report.json of the reduced pktbuf start (inputs hash
`5201e644...`), cut down to the verdict, the checks and their items, with each item's text shortened.
`reduced_start_views.json` holds `scripts/view_figures.py`'s figures of the same start. The unit tests of
`scripts/signoff_verdict.py` and `scripts/check_bars.py` derive every other case from these two.
