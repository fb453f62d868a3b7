library (probe_slow_lower) {
}
