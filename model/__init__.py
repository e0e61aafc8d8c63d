"""Reference model of Runnel-DWT."""
