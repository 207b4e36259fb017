# Level: sched_slice
# Expected: FAIL slice utilization: .* at most 40 %
set targets::utilization_limit 40.0
