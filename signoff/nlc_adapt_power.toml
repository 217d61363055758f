# ----------------------------------------------------------------------------
# nlc_adapt_power.toml : power and drop on the adapt run
# ----------------------------------------------------------------------------
# The workload run enables no capture macro. The adapt run captures and
# passes four times, so its power and drop show the capture macros at work.
# Run with --only power,ir (make signoff-adapt-power).
include = "signoff/nlc.toml"
name    = "nlc-adapt-power"

[power]
workload = "test=adapt"
