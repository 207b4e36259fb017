# Expected: FAIL utilization: .* at most 40 %
set check::utilization_limit 40.0
