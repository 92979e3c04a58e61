/^figure = "die_height_um"$/ {
  goal = 1
}

goal && /^(min|max) = / {
  printf "%s = %.3f\n", $1, $3 - 0.27
  if ($1 == "max")
    goal = 0
  next
}

{
  print
}
