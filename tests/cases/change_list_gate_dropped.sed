0,/^eco: gate /{/^eco: gate /d}
