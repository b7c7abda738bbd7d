# Port trace of the sustained workload against the one recorded from the first passing RTL

.PHONY: trace-record trace-check

trace-record:
	tests/trace/workload_trace.sh record

trace-check:
	tests/trace/workload_trace.sh check
